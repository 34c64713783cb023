Sign-off runs 8 and 9: the base of release 1.4
==============================================

Both runs judged layout run 15, the base of release 1.4 from synthesis
(runs/layout-14.rst), against the mended RTL of a8c15c6.

Sign-off run 8 was the first whole pass, ``make signoff-revision`` in the
working build at commit 7f47521 with the flow changes of c4e904a not yet
committed, and with the bench of release 1.3. It gave SIGNOFF PASS with
30 checks passed in 60 minutes (12.5 GB at most), and its slack
comparison held the flow's 100 worst endpoints of each check within
0.41 ps of sign-off.

Sign-off run 9 is the base's sign-off of release 1.4: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone at commit 2ca52ea, with an
empty home, that is ``signoff run signoff/bsdet.toml -j 6 --record``
after the project's own checks. Synthesis and the layout were rebuilt in
the clone and gave the same timing at every stage as the working build.
It took 54 minutes 27 seconds, and its largest process peaked at 14.2
GB::

   PASS  equiv        6 of 6 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  crossings    11 of 11 items passed, 683 s
   PASS  slack        42 of 42 items passed, 735 s
   PASS  coverage     3 of 3 items passed, 1186 s
   PASS  rtl          7 of 7 items passed, 1337 s
   PASS  bench        17 of 17 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1803 s
   PASS  gatesim      24 of 24 items passed, 2298 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  mutants      2 of 2 items passed, 3251 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsdet: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check has nothing to compare in a clone, which holds no locked
limits of its own; run 8 passed it in the working copy. The record check
wrote the figures of release 1.4 to runs/signoff.csv.

==============================  =========================  =========================
figure                          run 7 (release 1.3)        run 9 (release 1.4)
==============================  =========================  =========================
worst setup, SS, func           +1.63 ps                   +14.93 ps
worst setup, SS, shift          +52.5 ps                   +87.5 ps
worst hold, FF                  +7.79 ps                   +8.16 ps
static drop, VDD and VSS        1.57%, 1.38%               1.62%, 1.44%
power                           235.8 mW                   235.8 mW
clock skew (sign-off)           36.9 ps                    33.3 ps
placed cells                    110,580                    109,786
router violations, DRC          0, 0                       0, 0
mutants, all and control        27 of 30, 18 of 20         26 of 30, 18 of 20
==============================  =========================  =========================

Sign-off's worst paths::

   setup/func/SS   +0.014927 ns, u_tracker.u_trk_dec.u_macro/rd_out[4] to u_tracker.block_third[0]$_DFFE_PP_/D
   setup/shift/SS  +0.087547 ns, u_regs.u_port.access_addr[2]$_DFFE_PP_/QN to u_regs.u_core.access_rdata[4]$_DFFE_PP_/D
   hold/func/FF    +0.008156 ns, load_data[19] to u_loader.head_data[19]$_DFFE_PP_/D
   drop/VDD        1.6183 % (at most 2), 11.3 mV at clkbuf_leaf_126_clkband_search_out (343.98, 48.33)
   drop/VSS        1.4377 % (at most 2), 10.1 mV at clkbuf_leaf_126_clkband_search_out (343.98, 48.06)

The clock check of the routed base (``make clock-check``) read 314.4 ps of
insertion and 33.5 ps of skew at SS, and 208.6 and 22.9 ps at FF. Every
register and macro pin has a free spare of each kind within 30 um, since
no spare is used. The mutant check left 0, 10, 29 and 30 of all mutants
and 100 and 107 of the control mutants (doc/verification.rst, "Mutants").
The bench's twelve runs took 43 s in the bench check,
over the 40 s at which it notes that the gate-level and mutant checks
slow down.
