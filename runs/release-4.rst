Release run 4: both revisions of release 1.3 from a fresh clone, with --release
===============================================================================

A fresh clone of the working repository, with an empty build folder and
an empty home, built release 1.3 and ran both sign-offs with
``--release``, in which nothing may be open. It ran in two steps, in a
clone of its own beside the working copy:

1. At commit bf8ec3e, the clone built each revision's signoff-revision
   prerequisites: the flow from synthesis (``make gds`` and its strip),
   release 1.2 again at commit 118db07 in a worktree, whose databases
   ``make eco`` took only once their checksums matched the release
   notes, the metal-only change on each, the project's checks and the
   views, then the pin comparison.
2. The clone then took commit 0206101, which adds the records of sign-off
   run 7 and strip sign-off run 5, fixes the strip's scan entry and the
   bad case of the equivalence check, and changes no file that a layout
   stage reads. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``,
   under an empty home, found every layout and view current by its
   content stamps, ran the project's checks again, then the two whole
   sign-offs one after the other, then the pin comparison (PINS PASS),
   in 1 hour 38 minutes 18 seconds.

The views that the clone built equal the working build's byte for byte
(the netlists and the SPEF files of both revisions have the checksums of
the release notes), and the clone left its working tree unchanged.

========================  =======================  =======================
figure                    ``bsdet``                ``bsdet_strip``
========================  =======================  =======================
verdict                   SIGNOFF PASS, 30 passed  SIGNOFF PASS, 30 passed
record check              22 of 22 passed          22 of 22 passed
rebuilt (hand-off views)  7 of 7                   7 of 7
frozen                    13 of 13, 0 cells        13 of 13, 0 cells
                          changed, 35 nets         changed, 30 nets
                          rerouted                 rerouted
worst setup, SS           +1.6 ps                  +3.7 ps
worst setup, SS, shift    +52.5 ps                 +112.6 ps
worst hold, FF            +7.8 ps                  +6.6 ps
static drop, VDD          1.57%                    1.59%
mutants                   27 of 30, 18 of 20       27 of 30, 18 of 20
sign-off time             45.9 minutes             49.7 minutes
largest process           18.2 GB                  17.8 GB
========================  =======================  =======================

::

   SIGNOFF PASS bsdet: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: lock, antenna, levels, faults

The clone stood in a folder with no locked limits beside it, as a CI
checkout does, so the lock check had nothing to compare there. In the
working copy, sign-off run 7 and strip sign-off run 5 passed it on the
same layouts.

This run judged the testbench of 0206101. Release run 5 repeats it on
the commit that adds the stream reset and the sweep of drops against
STATUS clears to run status.
