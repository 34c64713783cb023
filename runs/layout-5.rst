Layout run 5: the 4-lane netlist, scan chains and placed timing
================================================================

The slice now has 4 lanes. Synthesis of commit 68036ff gave 113,774 cells
(26,252 registers, 50,223 um2 with the macros) and missed the core clock
by 426 ps on its own estimate, in the tracker (``u_tracker.pass_second`` to
``u_tracker.pass_ones_im[5]``). The floorplan, scan swap, power grid and
placement scripts then ran on that netlist, each stage in the layout tool
as the Makefile runs it, on 8 threads, with ``LAYOUT_DIR`` set to a folder
of its own and ``SYNTH_NETLIST`` to that netlist. Timing is at the slow
corner with the functional constraints, their 5% and 10% derates and ideal
clocks.

Floorplan and columns
---------------------

The cells take 17,139 um2 rather than the 11,000 um2 from which the
specification sized the outline, so the die came out at 425.52 by 212.76
um (58.06%) instead of about 393 by 197 um. The eight columns and the pin
channel keep their 287.1 um, and the bands share the other 134 um by area:

=======  ========  ==========================================
band     width     units
=======  ========  ==========================================
ingest   15.0 um   ``u_ingest`` (at the least band width)
lanes    49.7 um   ``u_mac_array``, ``u_chan_store``
tracker  22.8 um   ``u_tracker``, ``u_sched``, ``u_loader``, ``u_regs``
search   31.6 um   ``u_search``
output   15.0 um   ``u_detout`` (at the least band width)
=======  ========  ==========================================

The tallest stack (177.6 um) leaves 30.8 um of the 208.4 um core above it,
and about 20 um once the strip revision takes 5% of the height. The 131
north pins fit over the lanes band at the M5 pitch. Lane registers that
take CH2 and F4 data stand east of column C, in the tracker band, since
that column faces east.

Between 1,597 and 1,672 nets cross both columns B and C in the four
placements, as the specification estimated (about 1,600), against 2,775
M6 tracks over the stacks before the router's 25% reduction. Global
routing still overflows most along the west edge of B and the east edge
of C (``runs/layout-5-congestion.png``), 660 of the 699 tracks on M6::

   M6   1447981   668160   46.14%   2 / 0 / 660
   Total 9857641  2812148  28.53%   4 / 3 / 699

Scan chains
-----------

``flow/scan_stitch.tcl`` runs after global placement. It put the 26,237
scan flops on 16 chains: 1,743 or 1,744 flops on each of chains 0 to 13
(core clock), 1,753 on chain 14 (stream clock) and 71 on chain 15
(register clock). The 25 synchronizers keep their second stage right
behind their first, so no chain ends on a first stage. The one tie cell
of the scan inputs was removed, and the scan outputs take the last flop
of each chain through the buffers that synthesis gave them.

The shift check passed on the placed netlist and failed on a copy with one
broken link (``tests/cases/bad_scan/break_link.py``, chain 3 at flop 100)::

   $ python3 scripts/check_scan.py build/layout2/run7/4_place.v build/layout2/run7/scan_chains.txt
   PASS chain 3: clk_core, 1744 flops, pattern out after 1744 shifts, 1770 inversions (true), every flop's polarity as listed
   scan: 21 passed, 0 failed

   FAIL every scan flop on a chain: 1 scan flops on no chain, such as u_mac_array.g_lane[2].u_lane.ir[3][17]$_DFF_P_
   FAIL chain 3: netlist and list part at flop 99 (1743 traced, 1744 listed); first value out after 1743 shifts, expected 1744; ...
   scan: 19 passed, 2 failed

Timing repair rebuffers flop outputs that also feed the chains, partly
with inverter pairs (1,770 inversions on chain 3 against 1,744 flops),
so the check holds the chain list to the netlist by parity. The enable
leaves placement as a tree of about 1,500 buffers and inverters with at
most 47 loads on a net.

Placed timing
-------------

The first placement (seed 1, no timing repair) missed by 142 ps. Its
worst paths were long nets on weak drivers: the Gram job's control in the
lanes band reaching the lane registers east of column C (an ``AO21x1``
driving 40 fF across B and C), and the sequencer's track position reaching
the tracker's write data::

   Startpoint: u_mac_array.u_gram.cycle[1]$_SDFFE_PP0P_
   Endpoint: u_mac_array.g_lane[0].u_lane.b_im[7]$_DFFE_PP_
     1   39.71  507.49  206.13  605.08 ^ _210691_/Y (AO21x1_ASAP7_75t_L)
     1    1.20   27.76  117.87  722.95 ^ rebuffer9325/Y (BUFx3_ASAP7_75t_L)
   -142.03   slack (VIOLATED)

Placement now legalizes, repairs setup with ideal clocks and legalizes the
new cells again (``flow/place.tcl``). A repair ahead of the first
legalization left -29 ps, because legalization moved the repaired cells.

========================  ==========  ==========  ==========  ==========
figure                    no repair   repair      repair      repair
                          seed 1      seed 1      seed 2      seed 3
========================  ==========  ==========  ==========  ==========
placed cells (no taps)    125,207     125,033     125,265     126,076
utilization               62%         62%         62%         62%
SLVT share                23.2%       14.8%       14.2%       13.6%
WNS, placement            -141.7 ps   +0.7 ps     -14.8 ps    +1.2 ps
TNS, placement            -9.66 ns    0           -0.08 ns    0
WNS, global route         -142.0 ps   -81.8 ps    -169.6 ps   -85.5 ps
TNS, global route         -11.47 ns   -3.17 ns    -5.85 ns    -2.10 ns
overflow (tracks)         773         699         814         755
Gram read stage, GR       -71.6 ps    -51.5 ps    -76.3 ps    -50.5 ps
========================  ==========  ==========  ==========  ==========

On the global routes the misses come back on nets that route far longer
than the placement estimate took them, such as the read data of
``u_ingest.u_ibuf1`` on an ``INVx2`` that drives 54 fF. A trial repair on
the global-route parasitics, not kept in the database, took seed 1 from
-89.6 ps to +7.6 ps and seed 2 from -143.6 ps to +10.3 ps. The thinnest
unit margins after that trial (seed 1) are:

============  ========  ===========================================================================
unit          slack     path
============  ========  ===========================================================================
u_tracker     +7.6 ps   ``pass_code[16]`` to ``u_update.partial_im_q[52]``
u_mac_array   +8.8 ps   ``g_lane[2].u_lane.a_im[9]`` to ``g_lane[2].u_lane.ii[2][14]``
u_search      +11.7 ps  ``candidate_cost[126]`` to ``group_cost[26]``
u_detout      +16.1 ps  port ``det_tready`` to ``alloc_ok``
u_ingest      +24.2 ps  ``write_pointer_sync[7].u_sync.q`` to ``u_core.available[7]``
u_regs        +25.6 ps  ``u_core.counts[132]`` to ``u_core.counts[158]``
============  ========  ===========================================================================

Worst path of each failing unit
-------------------------------

These are the worst paths by unit of the placement without repair, on
global routes, with their logic depth. The search, loader, register and
output paths are deep logic with short wires, which repair only sized;
the lane and tracker paths are mostly wire.

============  ==========  ======  ==================================================================
unit          slack       stages  path
============  ==========  ======  ==================================================================
u_mac_array   -142.0 ps   16      ``u_gram.cycle[1]`` to ``g_lane[0].u_lane.b_im[7]``, 40 fF across B and C
u_tracker     -84.7 ps    19      ``u_sched.track_subc[3]`` to ``u_trk_res`` ``wd_in[26]``, 28 fF
u_search      -79.0 ps    13      ``held[2][854]`` to ``held[3][862]``, adder chain, at most 8.5 fF
u_detout      -68.2 ps    14      port ``det_tready`` (340 ps budget) to ``alloc_ok``
u_chan_store  -45.6 ps    5       ``u_loader.write_data[191]`` to ``u_chan2`` ``wd_in[191]``, 41 fF
u_loader      -33.7 ps    17      ``mask_count[0][1]`` to ``event_bad_mask``, full-adder count
u_regs        -21.0 ps    15      ``u_core.event_seen[4]`` to ``u_core.counts[137]``, AND chain
============  ==========  ======  ==================================================================

The same flow on commit 3730cef
-------------------------------

The lane products in carry-save form and the sequencer's shorter paths
took synthesis to 101,966 cells, 181 ps short on its own estimate (the
loader's ``spare_data``). The die shrank to 420.66 by 210.33 um and the
lanes band to 42.3 um. The chains hold 26,225 flops and pass the shift
check, and the floorplan check passes all 17 items.

========================  ==========  ==========
figure                    seed 1      seed 2
========================  ==========  ==========
placed cells (no taps)    112,729     112,410
SLVT share                8.9%        9.8%
WNS, placement            +12.2 ps    +12.2 ps
WNS, global route         -143.5 ps   -107.8 ps
TNS, global route         -5.61 ns    -4.73 ns
overflow (tracks)         1,055       957
nets crossing B and C     1,629       1,562
========================  ==========  ==========

A trial repair on global routes took seed 1 to +8.1 ps, with the lanes
(``g_lane[1].u_lane.digits_rr[1][2]`` to ``part_re[21]``), the engine
(``held[2][652]`` to ``held[3][657]``) and the tracker
(``u_update.partial_im_q[133]`` to ``error_im[11]``) thinnest at 8.1 to
8.7 ps. The crowding has moved to the west edge of G3 (314.6, 90.1 um),
where the read data of G6 to G8 cross G3 on M6 to the engine, and the
Gram read stage misses by 123.2 ps on global routes in seed 1.

Checks
------

The floorplan check passed all 17 items on the seed 1 placement of commit
68036ff, with 58.06% at the floorplan and 131 north pins over the lanes band. The early
sign-off run on its DEF gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed, in about 7 minutes::

   PASS  placement    2 of 2 items passed, 30 s
   PASS  constrained  19 of 19 items passed, 414 s
   PASS  sdc          24 of 24 items passed, 415 s

``runs/layout.png`` now shows this placement.

Decision
--------

Placement repairs setup on the legal placement, which meets the aim of
-34 ps at placement in all five draws on both commits, and stays at seed
1. The misses on global routes are wire, and the routing stage must repair
on global routes before detailed routing. The tracker, lane and search paths above
keep under 12 ps after that trial, so they are the first that a clock tree
will break.

What was not checked
--------------------

No clock tree was built and nothing was routed in detail, so hold, skew,
the shift mode and the router's treatment of the M6 overflow are open.
The SRAM timing rests on typical-only views with the 10% derate, so the
slacks through the banks are estimates. The early sign-off ran on
the placement of commit 68036ff only, and the tracker's RTL is still being
rewritten. The repair rebuilt 708 cones of logic, which makes the
equivalence check of the placed netlist slower.
