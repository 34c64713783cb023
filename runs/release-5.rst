Release run 5: release 1.3 from a fresh clone at 41fe8a5, with --release
========================================================================

Release run 5 repeats release run 4 on commit 41fe8a5, whose testbench
adds a stream reset with DROP_SEEN set and a sweep of drops against
STATUS clears to run status. No file that a layout stage reads changed
since release run 4, so this is the release of 1.3.

The clone of release run 4, with its build folder of commit bf8ec3e, took
commit 41fe8a5 and ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` under an empty home. It found every layout and view
current by its content stamps, ran the project's checks again, then both
whole sign-offs one after the other, then the pin comparison (PINS PASS),
in 1 hour 38 minutes 6 seconds. A run of .ci/run in another fresh clone
of 41fe8a5, at the lowest priority beside it, passed every step of ``make
ci`` in 23 minutes 20 seconds.

The views in the clone's build folder are those of release run 4: their
netlists and SPEF files keep the checksums of the release notes.

========================  =======================  =======================
figure                    ``bsdet``                ``bsdet_strip``
========================  =======================  =======================
verdict                   SIGNOFF PASS, 30 passed  SIGNOFF PASS, 30 passed
record check              22 of 22 passed          22 of 22 passed
rebuilt (hand-off views)  7 of 7                   7 of 7
frozen                    13 of 13, 0 cells        13 of 13, 0 cells
                          changed, 35 nets         changed, 30 nets
                          rerouted                 rerouted
bench                     17 of 17                 17 of 17
mutants                   27 of 30, 18 of 20       27 of 30, 18 of 20
worst setup, SS           +1.6 ps                  +3.7 ps
worst setup, SS, shift    +52.5 ps                 +112.6 ps
worst hold, FF            +7.8 ps                  +6.6 ps
static drop, VDD          1.57%                    1.59%
sign-off time             44.2 minutes             51.5 minutes
largest process           18.7 GB                  15.5 GB
========================  =======================  =======================

::

   SIGNOFF PASS bsdet: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: lock, antenna, levels, faults

As in release run 4, the clone had no locked limits beside it, so the lock
check had nothing to compare. The working copy's sign-off run 7 and strip
sign-off run 5 passed it on the same layouts.
