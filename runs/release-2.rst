Release run 2: both revisions from a fresh clone, with --release
================================================================

A fresh clone of commit 27872f2, with an empty build folder and an empty
home, rebuilt both revisions (layout run 12 and strip layout run 9) and
ran both sign-offs with ``--release``, in which nothing may be open. It
ran in two steps:

1. ``make gds equiv reset-x layout-checks clock-check feed-check views
   handoff-check liberty-check``, then the same with
   ``REVISION=bsdet_strip``, then ``make pins-check``: synthesis, both
   layouts, the proofs, the project's checks, the views and their checks
   and the pin comparison, in 11 minutes 12 seconds (5 minutes 20 seconds
   for the base, 5 minutes 45 for the strip revision).
2. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, which found
   every view and check current and ran the two whole sign-offs one after
   the other, then the pin comparison again (PINS PASS), in 1 hour 30
   minutes.

The rebuilt layouts equal the working build's: both final DEFs and
netlists, and every netlist and SPEF view, came out byte for byte the
same. The clone left its working tree unchanged.

========================  =====================  =====================
figure                    ``bsdet``              ``bsdet_strip``
========================  =====================  =====================
verdict                   SIGNOFF PASS, 29       SIGNOFF PASS, 30
                          passed                 passed
record check              22 of 22 passed        22 of 22 passed
rebuilt (hand-off views)  7 of 7                 7 of 7
worst setup, SS           +10.2 ps               +10.2 ps
worst hold, FF            +8.6 ps                +5.9 ps
static drop, VDD and VSS  1.46%, 1.91%           1.54%, 1.82%
sign-off time             43.5 minutes           44.6 minutes
largest process           15.4 GB                15.9 GB
========================  =====================  =====================

::

   SIGNOFF PASS bsdet: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: lock, antenna, levels, faults

The clone stood in a folder with no locked limits beside it, as a CI
checkout does, so the lock check had nothing to compare there and reported
itself not applicable; in the working copy, sign-off run 5 and strip
sign-off run 3 passed it on the same layouts. Release run 1 (commit
0b28150) had counted lock among its passes, which is why its base shows 30
passes against 29 here.
