Sign-off run 5: the base on layout run 12
=========================================

The whole sign-off ran on the base layout of run 12 (layout scripts of
244decf, netlist of 55310dd), which starts detailed routing with no gcell
edge over capacity (runs/layout-12.rst), by ``make signoff
SIGNOFF_FLAGS=--record`` at commit 2cba5b4, that is ``signoff run
signoff/bsdet.toml -j 6 --record`` after the project's own checks. It took
44 minutes 43 seconds of wall time, and its largest single process
(measured with ``/usr/bin/time -v``) peaked at 15.7 GB, at 110,884 placed
cells::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 797 s
   PASS  ir           2 of 2 items passed, 1797 s
   PASS  clocks       22 of 22 items passed, 1826 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsdet: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check compared the hand-off views of handoff/bsdet, which
commit 2cba5b4 took from this layout, and passed (7 of 7 items).

==============================  ===================  ===================
figure                          run 4 (layout 9)     run 5 (layout 12)
==============================  ===================  ===================
edges over capacity at          8                    0
detailed routing
worst setup, SS                 +8.4 ps              +10.2 ps
worst hold, FF                  +6.9 ps              +8.6 ps
static drop, VDD                1.46%                1.46%
static drop, VSS                1.91%                1.91%
power                           236.0 mW             232.1 mW
clock latency (mean, SS)        304 ps               306 ps
clock skew                      37.7 ps              36.3 ps
placed cells                    110,853              110,884
SLVT after routing              19.3%                10.0%
mutants caught                  90%, 90% control     90%, 90% control
==============================  ===================  ===================

Sign-off's worst paths::

   setup/func/SS  +0.010221 ns, u_tracker.u_update.shifted_re[13]$_DFF_P_/QN to u_tracker.u_trk_dec.u_macro/wd_in[228]
   hold/func/FF   +0.008626 ns, reg_write to u_regs.u_port.write_in$_DFF_P_/D
   drop/VDD       1.4569 % (at most 2), 10.2 mV at u_ingest.u_ibuf1.u_macro (6.34, 120.144)
   drop/VSS       1.9077 % (at most 2), 13.4 mV at _128825_ (107.46, 5.4)

The placement is that of layout run 9, so the worst VSS node is again in
the lanes band beside column B below the lowest VSS feed row, 0.09 points
under the limit. The worst setup path is no longer det_tready into the
output stage but a tracker register into the tracker's decision bank.
With every M6 track counted in the router, the repair on the global
routes added far fewer fast cells than in run 9 (SLVT 10.0% of the cells
against 19.3%), and the power is 3.8 mW lower. The largest clock-pin slew at TT is 43.3 ps (limit
60 ps). DRC ran its 258 rules on 177 of the die's 882 windows and passed;
LVS traced metal and vias only and found no short and no open net among
120,468. What run 4 left open
(typical-only SRAM views, thin setup and hold margins, sampled DRC
windows, LVS without devices) still stands.
