Strip sign-off run 5: the strip revision of release 1.3, metal-only change 1
============================================================================

The whole sign-off ran on the strip revision of ECO run 1 (runs/eco-1.rst)
against the RTL and the resynthesized netlist of release 1.3, by ``make
REVISION=bsdet_strip signoff-revision SIGNOFF_FLAGS=--record`` at commit
f1d98d3. It took 41 minutes 54 seconds, and its largest process peaked at
16.6 GB::

   PASS  frozen       13 of 13 items passed, 349 s
   PASS  slack        42 of 42 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 651 s
   PASS  ir           2 of 2 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  mutants      2 of 2 items passed, 2497 s
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: antenna, levels, faults, record

A first start at commit a69e18a failed equiv on the 16 scan outputs and
24,167 registers and was stopped: the configuration still said that its
reference netlist carried the base's stitched chains, as it did while the
strip was compared with the base's routed netlist. With the scan inserted
at layout, as for the base, equiv proved every register, output and macro
input, and rtl proved 25,201 of 25,212 registers and left 11 to its random
runs, which found no difference.

==============================  =========================  =========================
figure                          strip run 4 (release 1.2)  strip run 5 (release 1.3)
==============================  =========================  =========================
worst setup, SS, func           +3.70 ps                   +3.70 ps
worst setup, SS, shift                                     +112.6 ps
worst hold, FF                  +6.6 ps                    +6.58 ps
static drop, VDD and VSS        1.59%, 1.30%               1.59%, 1.30%
power                                                      235.0 mW
clock skew (sign-off)                                      42.2 ps
placed cells                    113,147                    113,147
router violations, DRC          0, 0                       0, 0
nets rerouted against start                                30
==============================  =========================  =========================

Sign-off's worst paths::

   setup/func/SS   +0.003703 ns, det_tready to u_detout.alloc_ok$_SDFF_PP0_/D
   setup/shift/SS  +0.11258 ns, u_regs.u_port.access_addr[0]$_DFFE_PP_/QN to u_regs.u_core.access_rdata[3]$_DFFE_PP_/D
   hold/func/FF    +0.006577 ns, u_search.queue_tag[0]$_DFFE_PP_/QN to u_mac_array.work_tag[1]$_DFF_P_/SI
   drop/VDD        1.5917 % (at most 2), 11.1 mV at clkbuf_leaf_112_clkband_search_out
   drop/VSS        1.3001 % (at most 2), 9.1 mV at _155558_

``make slack-check`` then held the flow's 100 worst endpoints of each
check to this run's::

   func ss setup: worst flow +3.70 ps, sign-off +3.70 ps; 100 flow endpoints, largest difference 0.08 ps
   SLACK PASS: 6 checks compared, 0 faults, tolerance 2 ps

The strip's functional setup margin stays that of release 1.2 in sign-off;
the flow's timer had read it 0.2 ps lower after the change (ECO run 1),
on the port reference register that the change moved.
