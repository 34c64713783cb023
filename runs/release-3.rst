Release run 3: both revisions of layout run 13 from a fresh clone, with --release
================================================================================

A fresh clone of the working repository, with an empty build folder and
an empty home, rebuilt both revisions (layout run 13 and strip layout run
10) and ran both sign-offs with ``--release``, in which nothing may be
open. It ran in two steps, in a clone of its own beside the working copy:

1. In a clone of commit ea116a1, the commit of the layout scripts, ``make
   gds equiv reset-x layout-checks clock-check spare-check feed-check
   views handoff-check liberty-check``, then the same with
   ``REVISION=bsdet_strip``, then ``make pins-check``: synthesis, both
   layouts, the proofs, the project's checks, the views and their checks
   and the pin comparison, in 11 minutes 33 seconds, while the working
   copy's sign-offs ran beside it at a lower priority.
2. The clone then took commit 118db07, which adds the records of sign-off
   runs 6 and 4 (runs/signoff.csv among them) and changes no file that a
   stage reads, and ran ``make signoff SIGNOFF_FLAGS=--release
   SIGNOFF_JOBS=6``, which found every view and check current and ran the
   two whole sign-offs one after the other, then the pin comparison again
   (PINS PASS), in 1 hour 35 minutes 37 seconds.

The rebuilt layouts equal the working build's: both final DEFs and
netlists, and every netlist and SPEF view, came out byte for byte the
same. The clone left its working tree unchanged.

========================  =======================  =======================
figure                    ``bsdet``                ``bsdet_strip``
========================  =======================  =======================
verdict                   SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
record check              22 of 22 passed          22 of 22 passed
rebuilt (hand-off views)  7 of 7                   7 of 7
worst setup, SS           +1.6 ps                  +3.7 ps
worst hold, FF            +7.8 ps                  +6.6 ps
static drop, VDD and VSS  1.57%, 1.38%             1.59%, 1.30%
sign-off time             50.4 minutes             43.3 minutes
largest process           14.3 GB                  17.6 GB
========================  =======================  =======================

::

   SIGNOFF PASS bsdet: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: lock, antenna, levels, faults

The clone stood in a folder with no locked limits beside it, as a CI
checkout does, so the lock check had nothing to compare there and reported
itself not applicable; in the working copy, sign-off run 6 and strip
sign-off run 4 passed it on the same layouts.

A run of .ci/run in another fresh clone of commit 1a09996, at the lowest
priority beside the release run, passed every step of ``make ci`` in 23
minutes 12 seconds.
