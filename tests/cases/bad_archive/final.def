A stand-in for a routed DEF, for the archive check's bad case
