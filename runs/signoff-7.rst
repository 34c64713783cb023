Sign-off run 7: the base of release 1.3, metal-only change 1
============================================================

The whole sign-off ran on the base of ECO run 1, release 1.2's routed
database with the register map change in metal (runs/eco-1.rst), against
the RTL and the resynthesized netlist of release 1.3, by ``make
signoff-revision SIGNOFF_FLAGS=--record`` at commit a69e18a, that is
``signoff run signoff/bsdet.toml -j 6 --record`` after the project's own
checks. It took 41 minutes 17 seconds, and its largest process peaked at
18.7 GB::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       13 of 13 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  crossings    11 of 11 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  slack        42 of 42 items passed, 512 s
   PASS  rtl          7 of 7 items passed, 1019 s
   PASS  clocks       22 of 22 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1732 s
   SIGNOFF PASS bsdet: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the layout with release 1.2's archived DEF and
found no change to base_layers, pins, outline or any of V4 to V8 and M5 to
M9. equiv proved all 24,668 registers, the 102 outputs and the 5,333 macro
inputs equal to the resynthesized netlist, with the spare flop that holds
DROP_SEEN paired to the RTL's drop_seen. rtl proved 25,201 of 25,212
registers' next states against the RTL and left 11 to its 64 random runs
of 20,000 cycles, which found no difference. The record check wrote its
figures to runs/signoff.csv.

==============================  =========================  =========================
figure                          run 6 (release 1.2)        run 7 (release 1.3)
==============================  =========================  =========================
worst setup, SS, func           +1.63 ps                   +1.63 ps
worst setup, SS, shift          +81.4 ps                   +52.5 ps
worst hold, FF                  +7.78 ps                   +7.79 ps
static drop, VDD and VSS        1.57%, 1.38%               1.57%, 1.38%
power                           235.8 mW                   235.8 mW
clock skew (sign-off)           36.9 ps                    36.9 ps
placed cells                    110,580                    110,580
router violations, DRC          0, 0                       0, 0
nets rerouted against start                                35
==============================  =========================  =========================

Sign-off's worst paths::

   setup/func/SS   +0.00163 ns, u_ingest.u_ibuf1.u_macro/rdata_out[3] to u_ingest.u_core.stage_words[67]$_DFFE_PP_/D
   setup/shift/SS  +0.052484 ns, u_regs.u_port.access_addr[7]$_DFFE_PP_/QN to u_regs.u_core.access_rdata[3]$_DFFE_PP_/D
   hold/func/FF    +0.00779 ns, reg_addr[2] to u_regs.u_port.addr_in[2]$_DFF_P_/D
   drop/VDD        1.5727 % (at most 2), 11 mV at clkbuf_leaf_18_clkband_search_out
   drop/VSS        1.3803 % (at most 2), 9.66 mV at _128818_

The shift mode's worst setup is the changed read path of STATUS bit 3,
as ECO run 1 found (+52.3 ps there). The margins that release 1.2 had
stand otherwise. After the run, ``make slack-check`` held the flow's 100
worst endpoints of each check, timed as sign-off times them, to sign-off's
own list of this run::

   shift ss setup: worst flow +52.31 ps, sign-off +52.48 ps; 100 flow endpoints, largest difference 0.18 ps; 100 of sign-off's 100 worst in the flow's list
   SLACK PASS: 6 checks compared, 0 faults, tolerance 2 ps
