Release run 1: both revisions from a fresh clone, with --release
================================================================

A fresh clone of commit 0b28150, with an empty build folder and an empty
home, rebuilt both revisions and ran both sign-offs with ``--release``,
in which nothing may be open. It ran in two steps:

1. ``make gds equiv reset-x layout-checks clock-check feed-check views
   handoff-check liberty-check``, then the same with
   ``REVISION=bsdet_strip``, then ``make pins-check``: synthesis, both
   layouts, the proofs, the project's checks, the views and their checks
   and the pin comparison, in 7.5 minutes (3 minutes 45 seconds for the
   base, 3 minutes 40 for the strip revision) on two make jobs.
2. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, which found
   every view and check current and ran the two whole sign-offs one after
   the other, then the pin comparison again (PINS PASS), in 1 hour 30
   minutes.

The rebuilt layouts equal the working build's: both final DEFs and
netlists, and every netlist and SPEF view, came out byte for byte the
same.

========================  =====================  =====================
figure                    ``bsdet``              ``bsdet_strip``
========================  =====================  =====================
verdict                   SIGNOFF PASS, 30       SIGNOFF PASS, 31
                          passed                 passed
record check              22 of 22 within 2%     22 of 22 within 2%
rebuilt (hand-off views)  7 of 7                 7 of 7
worst setup, SS           +8.4 ps                +3.7 ps
worst hold, FF            +6.9 ps                +9.9 ps
static drop, VDD and VSS  1.46%, 1.91%           1.46%, 1.74%
sign-off time             44.9 minutes           43.7 minutes
largest process           15.3 GB                17.4 GB
========================  =====================  =====================

::

   SIGNOFF PASS bsdet: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bsdet_strip: 31 passed; not applicable: antenna, levels, faults

The base also passed ``--release`` in the working build on commit
cd14577, with the same figures, in 51 minutes (sign-off run 5).
doc/release.rst lists what is handed over and the checksums of the built
files of this run.
