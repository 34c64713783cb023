Layout run 10: global routes with no overflow, not adopted
==========================================================

Layout run 9 started detailed routing with 8 gcell edges over capacity in
the base, and strip layout run 6 with 26 (design review, R5-3). This run
changed the router's model of M6 and the route stage's global routing, and
both revisions then started detailed routing with none. It was not signed
off: its first version failed sign-off on clock-pin slew, and the last
version left the base's timing model 0.17 ps over the model check's limit.
Commit 7a32dd6 therefore takes the changes back, and layout run 9 and
strip layout run 6 stay the signed-off layouts. The first version's
scripts are those of 5ed2aa7 (with 2eb6b1f). The later versions added two
edits that were run but never committed: the route stage's global route
without ``-critical_nets_percentage 0``, and ``-all_gains`` for the
routed repair in tools/hooks/route_repair.tcl. The netlist was the frozen
synthesis of 55310dd, and the flow ran on 8 threads from the floorplan to
GDS in 3 min 14 s for the base and 3 min 35 s for the strip revision.

Where the overflow lay
----------------------

Every edge left over capacity in run 9 lay within the physical tracks: the
router reported free tracks on each of them, and detailed routing cleared
them all. Most were on M6 over the macro columns B, C and G3, one gcell
inside a bank's pin edge, where only M6 runs east to west. A 0.57 um gcell
there holds nine M6 tracks, and the 10% reserve left eight. A first global
route of run 9's clock-tree database, without timing, shows how close the
crossing nets come to that count:

=====================================  ===========================
M6 reserve in the router (tracks)      gcell edges over capacity
=====================================  ===========================
15% (seven of nine)                    2,218
10% (eight of nine, layout run 9)      4
5% (eight of nine)                     4
none (nine of nine)                    0, and 0 in the strip
=====================================  ===========================

So the 2,030 nets that cross columns B and C fill M6 to its last track on
some rows over the banks, and the reserve, which keeps room for pin access
and vias, took that track where M6 has neither. In run 9 SLVT rose from
9.0% after the tree to 19.3% in the repair after global routing. With all
nine tracks counted, the same repair on the same tree left 11.0%, which
suggests that much of run 9's repair paid for routes that went round those
rows.

Changes tried
-------------

Each change ran the base, and where it got that far the strip, to global
routing or beyond on 8 threads. Overflow is what detailed routing was
handed:

=====================================================  ==========  ==========  =====================
change                                                 base        strip       taken on
=====================================================  ==========  ==========  =====================
layout run 9, strip layout run 6                       8           26
a 10.8 um channel between the channel and filter       18          not run     no
banks of columns B and C
columns B and C centred in the core                    31          not run     no
no M6 reserve in placement, tree and router            0           4           no, strip left 1,726
                                                                               router violations
no M6 reserve in the router only                       3           2           yes
that, and every net routed again after the repair,     1           not run     yes, in the route
without slack                                                                  stage
that, and 20% reserve on the other layers              0           27          no
that, with other net orders where an edge is left      0           0           no, clock slew
                                                                               (sign-off run 6)
that, with the nets' slack in view                     0           0           yes
=====================================================  ==========  ==========  =====================

The channels and the centred columns only moved the overflow to other pin
edges. Taking the M6 reserve out of placement as well let it pack the
lanes band tighter, and the strip then failed detailed routing.

The change
----------

The router's model kept no M6 reserve (``route_adjustment_m6_router``
in flow/settings.tcl), while placement and the tree kept the 10% in their
estimates. The global-route stage routed, repaired and updated the routes
of the repair's new nets as before. The route stage then routed every net
again in one negotiation of its own and counted the router's markers of
edges over capacity. Where one was left it routed again with other net
orders, up to five, and it stopped with an error if none cleared every
edge::

   base   route: net order 0 leaves 14 gcell edges over capacity
   base   route: net order 1 leaves 0 gcell edges over capacity
   strip  route: net order 0 leaves 1 gcell edges over capacity
   strip  route: net order 1 leaves 0 gcell edges over capacity

The edges left over capacity move with the net order, so the orders settle
what the negotiation leaves, not the demand. On an earlier database of
this run a model with the old M6 reserve left 7 edges in the first order
and none in the second, and one with a 15% reserve left over 1,300 in each
of six orders. That last case was ``make overflow-bad``, which saw the route
stage stop, and scripts/check_flow.py also failed on a route log whose
last net order left an edge over capacity (its bad case in
tests/cases/bad_flow). Both were taken back with the change.

A first version of the route stage routed those nets without their slack
in view. It left no edge over capacity in the base's second order and the
strip's first, but it strung the clock leaves into chains: the leaf that
clocks lane 0's partial products reached its far registers through 17 ps
of wire, and sign-off run 6 of that layout failed on clock-pin slew at TT::

   FAIL  clocks       20 of 22 items passed, 1520 s
         fail slew/func/TT: 61.832 ps (at most 60), u_mac_array.g_lane[0].u_lane.part_im[3]$_DFF_P_/CLK; 18 of 24667 pins over

The same leaf in layout run 9 had 6.5 ps of wire and 41.6 ps of slew. The
run was stopped there, and the route stage was changed to time the nets as
the global-route stage does. The clock-pin slew at TT of the extracted
layout, timed in a session of laypnr's on the flow's own SPEF (a probe,
not a check of the project), was then at most 43.9 ps in the base and
41.5 ps in the strip.

The route-repair stage also took the router's model. Its own incremental
routing of the hold buffers and changed nets reported edges over capacity
among the drawn wires (the base's first version 42, the strip 12 and then
3), and its detailed routing left no violation. The repair aimed at a
setup margin of 10 ps, because the flow's extraction read setup 5.7 ps
better than sign-off on layout run 9.

Results
-------

The flow's own figures, extracted at the end, for the version with the
timed route stage (the strip's before the repair took ``-all_gains``):

================================  ============  ============  ============  ============
figure                            base, run 9   base, run 10  strip, run 6  strip, run 7
================================  ============  ============  ============  ============
overflow at detailed routing      8             0             26            0
SS setup at global route          +5.4 ps       +8.0 ps       -4.2 ps       -10.1 ps
SS setup, extracted               +14.1 ps      +10.6 ps      +1.2 ps       +1.3 ps
FF hold, extracted                +10.1 ps      +10.1 ps      +10.2 ps      +9.5 ps
router violations                 0             0             0             0
SLVT after routing                19.3%         11.0%         19.8%         11.9%
cells after routing               110,853       110,698       113,635       113,825
utilization after routing         63%           63%           66%           66%
================================  ============  ============  ============  ============

SLVT share by stage (limit 28%), from the stage logs::

   base   place: 101138 cells, 9466 SLVT (9.4%)
   base   cts: 105255 cells, 9466 SLVT (9.0%)
   base   global route: 110672 cells, 12137 SLVT (11.0%)
   base   route repair: 110698 cells, 12141 SLVT (11.0%)
   strip  place: 103871 cells, 9716 SLVT (9.4%)
   strip  cts: 107637 cells, 10826 SLVT (10.1%)
   strip  global route: 113763 cells, 13529 SLVT (11.9%)
   strip  route repair: 113825 cells, 13599 SLVT (11.9%)

The placement and the tree of the base were those of run 9, since only the
router's model changed. Placement put the output stage's 2,074 registers
between x = 302.1 and 410.0 um in the base (mean 35.1 um from the east
edge) and between 301.9 and 410.0 um in the strip (33.5 um); 2,030 and
2,053 nets cross columns B and C. The strip's repair ended 1.3 ps above
zero, short of its 10 ps aim.

A sign-off of clocks, slack and electrical limits alone
(``signoff run --only clocks,slack,electrical``) then ran on the last
version. The base passed slack and electrical with setup +15.7 ps and
hold +9.6 ps (against +8.4 and +6.9 ps on layout run 9). The strip first
missed setup at SS::

   FAIL  slack        41 of 42 items passed, 591 s
         fail setup/func/SS: -0.006257 ns (at least 0), load_data[62] to u_loader.spare_data[62]$_DFFE_PP_/D; 57 of 54529 endpoints miss, by 0.1433 ns in all

The path runs from the north pins through five hold buffers into the
loader, whose register is clocked 65 ps before the port's reference. The
repair's rounds had ended 1.3 ps above zero, short of their 10 ps aim,
because a round that gained little was undone. With ``-all_gains`` for
the repair, the strip reached +12.0 ps in the flow's extraction and passed
slack and electrical. The clocks check of both had not finished when the
run was stopped.

The model check (make liberty-check) of the base then failed at FF::

   FAIL FF setup: largest difference -5.17 ps at scan_in[0] setup fall on clk_core at 80 ps, 40 fF (model -65.20, flat -60.03), limit 5 ps, 1082 figures on 272 ports

The difference follows the length of the wire from a pin to its first
buffer: scan_in[0] at 87 um (5.17 ps), scan_in[14] at 85 um (4.19 ps),
scan_in[3] and scan_in[11] at 78 um (3.33 ps). scan_in[0] stands on the
south edge at x = 147.3 um, under column C, whose stack starts at the
core's bottom, so its buffer stands 36 um east in the tracker band. In
layout run 9 its wire ran 40 um along the 2.16 um margin below the banks;
in this run the margin was full, and the wire climbed 27 um over the bank
on M5 and came back on M6. 37 of the 114 south pins stand under column C.

What is left for R5-3
---------------------

With the router's M6 model, the second global route with its net orders,
the timed route stage and ``-all_gains``, both revisions started detailed
routing with no edge over capacity and passed slack. What stopped the
layout is the south pins under column C, whose wires the router took round
a crowded margin.

Moving the south pins east of column C (x > 182.6 um, where the tracker
band, TDQ's lower rows and the rows below the Gram columns are free) keeps
each pin near its buffer, but it changes the pin plan of both revisions
and their hand-off views. One probe of the base moved the whole south
group, clock pins included, to start 2 um east of column C, with the last
version's routing. The route stage's third net order left no edge over
capacity and detailed routing no violation, but the flow's extraction
then read setup at -32.4 ps at SS (96 endpoints), worst on det_tready into
the output stage, whose capture clock moved with the clock pins. A second
probe kept the clock pins at the middle and moved the six port groups
that had stood under column C (scan_in to reg_wdata) to the east end of
the south group, with the last version's routing and the repair's
``-all_gains``. The base then passed: no edge over capacity at the second
net order, no router violation, the model check within 4.56 ps (reg_addr[2]
at FF), and slack and electrical in a partial sign-off, though with setup
at only +2.1 ps and hold at +7.8 ps. The strip's floorplan had to keep the
21 hold buffers that now drove ports, and its route stage then stopped:
its six net orders left 4, 3, 3, 2, 2 and 2 edges over capacity, in the
lanes band at y = 98 um (28 tracks against 27, and 23 against 22). This
probe's scripts were not committed.

Three lines of work were tried: placement's routing target (layout run
9), the router's model with a second route (this run) and the south pin
plan (the probes above). None reached zero in both revisions with every
other check passing. R5-3 stays open at layout run 9's 8 and strip
layout run 6's 26 tracks, every one within the physical tracks and cleared
by detailed routing with no violation.
