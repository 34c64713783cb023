Release run 6: both revisions of release 1.4 from a fresh clone, with --release
==============================================================================

A fresh clone of commit c42f551, with an empty build folder and an empty
home, ran ``make signoff SIGNOFF_FLAGS=--release`` (six sign-off jobs),
in which nothing may be open. Commit c42f551 differs from the commits of
sign-off run 9 (2ca52ea) and strip sign-off run 6 (ebff10d) in documents
and run records alone, so its layouts are those of release 1.4. The run
built both revisions from synthesis (layout run 15 and strip layout run
13 again), the project's checks, the proofs and the views, then the two
whole sign-offs one after the other, then the pin comparison (PINS PASS),
in 2 hours 14 minutes 51 seconds.

Each stage of both layouts gave the same figures as in the sign-off runs,
and the views that the clone built have the checksums of the release
notes: the netlists and the three SPEF files of each revision match byte
for byte, and the GDS files have the same length (their headers carry the
build time). The rebuilt check held the committed hand-off views to the
ones just built, and the record check held the main figures to
runs/signoff.csv. The clone's working tree was left unchanged.

========================  ===========================  =======================
figure                    ``bsdet``                    ``bsdet_strip``
========================  ===========================  =======================
verdict                   SIGNOFF PASS, 29 passed      SIGNOFF PASS, 30 passed
record check              22 of 22 passed              22 of 22 passed
rebuilt (hand-off views)  7 of 7                       7 of 7
frozen                    not applicable (the base     2 of 2
                          freezes nothing)
bench                     17 of 17                     17 of 17
mutants                   26 of 30, 18 of 20           26 of 30, 18 of 20
coverage                  99.1% lines, 98.7% branches  the same
worst setup, SS           +14.9 ps                     +2.4 ps
worst setup, SS, shift    +87.5 ps                     +143.3 ps
worst hold, FF            +8.2 ps                      +7.5 ps
static drop               1.62% (VDD)                  1.60% (VSS)
core clock skew, SS       33.3 ps                      21.5 ps
slack-check, largest      0.41 ps                      0.46 ps
difference
sign-off time             56.4 minutes                 53.8 minutes
largest process           14.5 GB                      15.5 GB
========================  ===========================  =======================

::

   SIGNOFF PASS bsdet: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: lock, antenna, levels, faults
   PINS PASS

The clone had no locked limits beside it, so its lock check had nothing
to compare; ``signoff lock`` passed in the working copy at the same
commit. A run of .ci/run in another fresh clone of c42f551, at the lowest
priority beside the first sign-off, passed every step of ``make ci`` in
30 minutes 50 seconds.
