Strip sign-off run 6: the strip revision of release 1.4
=======================================================

The whole sign-off of strip layout run 13 (placement seed 2, from layout
run 15; runs/layout-14.rst) ran by ``make signoff SIGNOFF_FLAGS=--record``
in the fresh clone of sign-off run 9, after the base, at commit ebff10d,
whose RTL and stage scripts are those of 2ca52ea and whose strip hand-off
views are committed. The clone rebuilt the strip layout with the same
timing at every stage as the working build. The run took 54 minutes 4
seconds, and its largest process peaked at 17.4 GB::

   PASS  rtl          7 of 7 items passed, 2165 s
   PASS  gatesim      24 of 24 items passed, 2470 s
   PASS  clocks       22 of 22 items passed, 2712 s
   PASS  drc          3 of 3 items passed, 3140 s
   PASS  mutants      2 of 2 items passed, 3226 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bsdet_strip: 29 passed; not applicable: lock, antenna, levels, faults, record

The frozen check held the strip's logic and pin order to the base's
routed DEF. The record check wrote the strip's figures to
runs/signoff.csv.

==============================  =========================  =========================
figure                          strip run 5 (release 1.3)  strip run 6 (release 1.4)
==============================  =========================  =========================
worst setup, SS, func           +3.70 ps                   +2.43 ps
worst setup, SS, shift          +112.6 ps                  +143.3 ps
worst hold, FF                  +6.58 ps                   +7.51 ps
static drop, VDD and VSS        1.59%, 1.30%               1.46%, 1.60%
power                                                      237.4 mW
clock skew (sign-off)                                      21.5 ps
placed cells                    113,147                    111,777
mutants, all and control        27 of 30, 18 of 20         26 of 30, 18 of 20
==============================  =========================  =========================

Sign-off's worst paths::

   setup/func/SS   +0.002432 ns, u_tracker.entry_line[432]$_DFF_P_/QN to u_tracker.u_trk_dec.u_macro/wd_in[245]
   setup/shift/SS  +0.14334 ns, u_regs.u_port.access_addr[0]$_DFFE_PP_/QN to u_regs.u_core.fifo_peak[4]$_SDFFE_PP0P_/D
   hold/func/FF    +0.007509 ns, load_data[57] to u_loader.head_data[57]$_DFFE_PP_/D
   drop/VDD        1.4556 % (at most 2), 10.2 mV at u_ingest.u_ibuf1.u_macro (6.34, 120.144)
   drop/VSS        1.603 % (at most 2), 11.2 mV at clkbuf_leaf_15_clkband_search_out (343.818, 123.66)

The clock check read 302.6 ps of insertion and 21.1 ps of skew at SS
(203.7 and 22.0 ps at FF), inside the 45 ps aim. ``make slack-check``
held the flow's 100 worst endpoints of each check within 0.46 ps of this
run, and ``make pins-check`` found 105 west, 68 east and 114 south pins
identical to the base's and 131 north pins moved by the band, in order.
The setup margin of +2.4 ps is the thinnest of the release, on the
tracker's entry line into its decision memory.
