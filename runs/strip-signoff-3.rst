Strip sign-off run 3: the strip revision on strip layout run 9
==============================================================

The whole sign-off of the strip revision ran on strip layout run 9
(layout scripts of 244decf, built from the base's layout run 12), which
starts detailed routing with no gcell edge over capacity
(runs/layout-12.rst), by ``make signoff SIGNOFF_FLAGS=--record`` at commit
2cba5b4, right after the base's sign-off run 5. ``signoff run
signoff/bsdet_strip.toml -j 6 --record`` took 42 minutes 21 seconds, and
its largest process peaked at 16.1 GB::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  frozen       2 of 2 items passed, 276 s
   PASS  slack        42 of 42 items passed, 562 s
   PASS  rtl          7 of 7 items passed, 991 s
   PASS  clocks       22 of 22 items passed, 1384 s
   PASS  ir           2 of 2 items passed, 1995 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: antenna, levels, faults, record

======================  ======================  ======================
figure                  strip sign-off run 2    strip sign-off run 3
======================  ======================  ======================
layout                  strip layout run 6      strip layout run 9
edges over capacity     26                      0
at detailed routing
worst setup, SS         +3.7 ps                 +10.2 ps
worst hold, FF          +9.9 ps                 +5.9 ps
static drop, VDD        1.46%                   1.54%
static drop, VSS        1.74%                   1.82%
power                   235.9 mW                232.1 mW
clock latency (mean)    297 ps                  313 ps
clock skew              48.6 ps                 57.5 ps
placed cells            113,635                 112,183
SLVT after routing      19.8%                   11.0%
mutants caught          90%, 90% control        90%, 90% control
======================  ======================  ======================

Sign-off's worst paths and nodes::

   setup/func/SS  +0.010238 ns, u_chan_store.u_filt4.u_macro/rd_out[201] to u_mac_array.window_new[201]$_DFFE_PP_/D
   hold/func/FF   +0.00588 ns, u_loader.write_data[110]$_DFFE_PP_/QN to u_mac_array.work_tag[4]$_DFF_P_/SI
   port_skew/func/SS/clk_core  0.028422 ns (at most 0.033895), u_loader.head_data[9]$_DFFE_PP_/CLK at 0.2846, mean 0.313
   drop/VDD       1.5381 % (at most 2), 10.8 mV at _123070_ (343.71, 105.03)
   drop/VSS       1.8159 % (at most 2), 12.7 mV at clkbuf_leaf_109_clk_core (274.806, 4.86)

frozen found no change of logic or pin order against the base's routed
DEF of layout run 12, equiv proved the netlist equal to the
synthesised netlist (24,667 registers, 118 outputs, 5,333 macro inputs),
and rtl proved it equal to the RTL and found no difference in 64 random
runs. goals held the locked width, the locked area ceiling and the strip's
own height (196.29 um) and area (81,193 um2). The DEF comparison of the
two revisions, which ``make signoff`` ran last::

   west: 105 pins, 105 identical, same order
   north: 131 pins, 131 moved by the band, same order
   east: 68 pins, 68 identical, same order
   south: 114 pins, 114 identical, same order
   supply: 2 pins, 76 straps, 76 kept
   PINS PASS

The setup margin rose from +3.7 to +10.2 ps, and the loader's north-pin
paths are no longer the worst; the worst runs from filter bank 4 of column
C into the lanes' window. What is thinner: hold at FF keeps 5.9 ps, and
the core tree's skew is 57.5 ps in sign-off's figures and 58.7 ps in the
project's clock check, against the specification's 60 ps. The port
registers of clk_core lie within 28.4 ps of the mean at SS, against
sign-off's bound of 33.9 ps. DRC ran its 258 rules on 168 of the die's
840 windows and passed, LVS traced metal and vias only, and every figure
through an SRAM still rests on typical-only views.
