Sign-off run 4: the base on layout run 9, under the locked outline
=================================================================

The whole sign-off ran on the base layout of run 9 (layout scripts of
e422378, netlist of 55310dd), with the locked limits that now hold the
outline (a die width of 413.63 to 413.65 um and a die area of at most
85,560 um2), by ``signoff run signoff/bsdet.toml -j 5 --record``. It took
48 minutes of wall time, and its largest single process (measured with
``/usr/bin/time -v``) peaked at 15.8 GB, at 110,853 placed cells::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the new figures into runs/signoff.csv, because the
layout changed. The hand-off views were not yet named under [[rebuilt]],
so that check had nothing to judge.

==============================  ===================  ===================
figure                          run 3 (layout 8)     run 4 (layout 9)
==============================  ===================  ===================
worst setup, SS                 +6.0 ps              +8.4 ps
worst hold, FF                  +10.0 ps             +6.9 ps
static drop, VDD                1.46%                1.46%
static drop, VSS                1.68%                1.91%
power                           236.0 mW             236.0 mW
clock latency (mean, SS)        294 ps               304 ps
clock skew                      38.4 ps              37.7 ps
placed cells                    107,908              110,853
mutants caught                  90%, 90% control     90%, 90% control
==============================  ===================  ===================

The worst VSS node lies at (107.8, 7.0) um, in the lanes band beside
column B and below the lowest VSS feed row (y = 23.76 um). Run 9 placed
more cells there than run 8, because placement aimed below full routing
capacity and spread the lanes into the corner. It is within the limit of
2%, with 0.09 points to spare.

The worst hold path now keeps 6.9 ps at FF, against 10.0 ps in run 3.
DRC drew its default 177 windows and passed. What run 3 left open
(typical-only SRAM views, thin setup and hold margins, sampled DRC
windows, LVS without devices) still stands.
