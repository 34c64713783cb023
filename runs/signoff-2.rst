Sign-off run 2: the first pass
==============================

The whole sign-off ran on commit 86a50e1, on the layout of run 8 (layout
scripts of c950a35, the frozen synthesis of 55310dd), with
``signoff run signoff/bsdet.toml -j 5 --record`` in about 70 minutes and
signoff/pending empty. It is the first run with the drop fed at the
chip's M8 crossings. The verdict::

   SIGNOFF PASS bsdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record did not apply because the run wrote runs/signoff.csv. The main
figures::

   synth_cells=90516 die_area_um2=85549 core_area_um2=82887 cell_area_um2=17771
   wire_length_um=1.4621e+06 power_mw=235.96 setup_slack_ns=0.005976
   hold_slack_ns=0.010034 lane_cycles_per_vector=224

What changed against run 1
--------------------------

===========  =====================================  =====================================
check        run 1 (934a96b)                        run 2 (86a50e1)
===========  =====================================  =====================================
ir           2.41% on VDD, fed over every M7 strap  1.46% on VDD, 1.68% on VSS, fed at
                                                    the 342 M8 crossings of each net
slack        setup -12.6 ps at SS                   setup +6.0 ps at SS, hold +10.0 ps
                                                    at FF
electrical   62 scan enable pins over the slew      13 of 13 items pass
             limit
structure    24 unread register inputs unlisted     7 of 7 items pass
crossings    1,454 crossings without an entry       11 of 11 items pass
mutants      error: no mutant drawn                 26 of 30 and 17 of 20 caught
record       no row                                 written
===========  =====================================  =====================================

The slack lines at each corner in the functional mode::

   setup/func/SS  0.005976 ns, det_tready to u_detout.alloc_ok$_SDFF_PP0_/D
   setup/func/FF  0.12286 ns, u_tracker.u_trk_dec.u_macro/rd_out[208] to u_chan_store.u_chan1.u_macro/wd_in[208]
   hold/func/SS   0.020109 ns, u_mac_array.g_lane[3].u_lane.digits_ri[1][15]$_DFF_P_/QN to ...part_im[29]$_DFF_P_/SI
   hold/func/FF   0.010034 ns, u_mac_array.g_lane[2].u_lane.b_ri[0]$_DFF_P_/QN to ...digits_ir[0][1]...

The worst drop pins are the register file u_ibuf1 on VDD (9.9 mV at
(6.34, 120.14) um) and a load-port slew buffer on VSS (11.8 mV at
(107.68, 9.72) um), against the 14 mV of 2%.

More DRC windows
----------------

The DRC check draws 177 of the die's 882 windows of 10 um from its seed.
On the same GDS it was run again alone with seeds 2, 3 and 4
(``--only drc --seed N``), about 30 minutes each at 4 cores. Each passed
3 of 3 items, with 102,749 to 106,459 markers in 13 to 15 rules that
stock blocks break too. How far the four draws overlap was not counted.

What it leaves open
-------------------

The pass rests on typical-only views of the SRAMs and register files, so
every path, power and drop figure through a macro is an estimate, as the
sign-off notes. Setup at SS keeps 6.0 ps, on an input path from the
output stream's ready. The DRC deck ran on 177 of the die's 882 windows
in each draw, and the markers in rules that stock blocks break too were
not judged. LVS traced metal and vias only, with the macros as black boxes.
Eleven of 25,211 register next states (u_loader.mask_count) rest on
20,000 random cycles rather than a proof. Seven mutants survived, each of
which still needs a better test.
