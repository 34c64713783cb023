Layout run 12: no overflow at detailed routing, with layout run 9's pins
========================================================================

Layout run 12 (base) and strip layout run 9 keep the routing changes of
layout run 11 and leave the south pins where layout run 9 had them. Both
revisions started detailed routing at the first net order with no gcell
edge over capacity (design review, R5-3), routed with no violation, met
timing in the flow's own extraction, and passed the clock check and the
model check. They went on to sign-off (runs/signoff-5.rst,
runs/strip-signoff-3.rst).

The scripts are those of commit 244decf (with 2f2e050, the routed
repair's settings), on the frozen synthesis of 55310dd rebuilt on this
machine, at 8 threads. The base took under 4 minutes from the tree to
the repaired design, and the strip 4 minutes from its floorplan, on the
base's routed design, to its final DEF.

The changes against layout run 9
--------------------------------

- The router keeps no M6 reserve and 10% of M7, the top signal layer, on
  which no signal wire comes down from above. Placement and the tree keep
  their estimates (25%, and 10% on M6), so the placement and the trees of
  the base are those of layout run 9: its stage logs give the same counts,
  101,138 cells (9.4% SLVT) at placement and 105,255 (9.0%) after the
  tree.
- The route stage routes every net again with the nets' slack in view,
  tries up to five more net orders where an edge is left over capacity,
  and stops with an error if none clears them. scripts/check_flow.py
  fails a route log whose last order left one.
- The routed repair keeps every round that gains and aims at a 10 ps setup
  margin.
- The strip's floorplan keeps the base's hold buffers that drive a port.

Why the pins stay: the clock tree of layout run 11
--------------------------------------------------

Layout run 11 also moved six south pin groups east of column C, and its
core tree then missed the skew limit (66.6 ps in the base). A probe this
run timed each net of run 11's core tree, as built, once on placement
estimates and once on its first global routes. One net carried most of
the rise: the tree's first branch point stood at (201.7, 72.1) um, and
its branch to the lanes side ran 95 um west across columns B and C. M6
over those banks is full with the crossing signal nets, so the global
route took that branch up to y = 86 um and through the gap between
column C's channel and filter banks on M2 and M4 for about 35 um. Its far
load came 34 ps later than on placement estimates (35.7 ps more delay on
that one net), and a branch of a gated tree behind it 27.4 ps more. In
run 9's tree the first branch point stands at (201.5, 23.5) um and no
net rises by more than 10.3 ps. Giving the router a length limit and a
layer range (M5 to M7) for the tree's upper nets did not change that
route: the estimate stayed at 113.6 ps. The tree repair on those global
routes brought the estimate to 68.1 ps (66.1 ps with eight rounds). On
run 11's routed, extracted design no net of the tree rose by more than
7 ps over its placement estimate, while the skew was 66.6 ps, which
suggests that the repair evened the tree out against global routes that
detailed routing did not follow; this was not traced further. A tree
repair on the routed, extracted design brought run 11's skew to 46.1 ps,
but moved the latest arrival to 388.7 ps (ibuf1's read clock), over the
380 ps insertion limit. So the pin move was dropped and the router's
changes kept.

Layout run 10 had dropped the same router changes because the base's
model missed the model check by 0.17 ps on scan_in[0], whose wire had
climbed over a bank of column C. With 10% of M7 in reserve instead of
25%, the wire no longer did so, and the largest difference is now
3.29 ps.

Results
-------

The flow's own figures:

================================  ============  ============  ============  ============
figure                            base, run 9   base, run 12  strip, run 6  strip, run 9
================================  ============  ============  ============  ============
edges over capacity, route stage  8             0             26            0
router violations                 0             0             0             0
SS setup at global route          +5.4 ps       +8.7 ps       -4.2 ps       -7.2 ps
SS setup, extracted               +14.1 ps      +11.2 ps      +1.2 ps       +14.6 ps
FF hold, extracted                +10.1 ps      +10.1 ps      +10.2 ps      +10.0 ps
SLVT after routing                19.3%         10.0%         19.8%         11.0%
cells after routing               110,853       110,884       113,635       112,183
utilization after routing         63%           63%           66%           66%
model check, largest difference   3.82 ps       3.29 ps       4.53 ps       4.04 ps
core skew at SS, clock check      37.5 ps       38.1 ps       53.0 ps       58.7 ps
core insertion at SS              344.8 ps      346.8 ps      347.5 ps      357.3 ps
================================  ============  ============  ============  ============

SLVT share by stage (limit 28%), from the stage logs::

   base   place: 101138 cells, 9466 SLVT (9.4%)
   base   cts: 105255 cells, 9466 SLVT (9.0%)
   base   global route: 110862 cells, 11008 SLVT (9.9%)
   base   route repair: 110884 cells, 11046 SLVT (10.0%)
   strip  place: 103257 cells, 8181 SLVT (7.9%)
   strip  cts: 107442 cells, 10086 SLVT (9.4%)
   strip  global route: 112147 cells, 12225 SLVT (10.9%)
   strip  route repair: 112183 cells, 12368 SLVT (11.0%)

The route stages::

   base   route: net order 0 leaves 0 gcell edges over capacity
   strip  route: net order 0 leaves 0 gcell edges over capacity

``make overflow-bad`` (the base's route stage with a 15% M6 reserve)
stopped after six net orders that left 2,433, 2,638, 2,838, 2,609, 2,782
and 2,669 edges over capacity, and check_flow.py failed its bad route log
(tests/cases/bad_flow).

The clock check, on the base's final database, extracted::

   PASS ss insertion delay 346.8 ps, limit 380 ps (at u_mac_array.u_gram.next_row[2]$_DFF_P_/CLK)
   PASS ss skew 38.1 ps, limit 60 ps (u_tracker.decision_code[21]$_DFFE_PP_/CLK at 308.7 ps)
   PASS ff insertion delay 214.3 ps, limit 380 ps (at u_detout.entries[6].layers[163]$_DFF_P_/CLK)
   PASS ff skew 22.8 ps, limit 60 ps (u_search.held[0][695]$_DFF_P_/CLK at 191.5 ps)

and on the strip's::

   PASS ss insertion delay 357.3 ps, limit 380 ps (at u_detout.entries[1].layers[76]$_DFF_P_/CLK)
   PASS ss skew 58.7 ps, limit 60 ps (u_mac_array.window_new[37]$_DFFE_PP_/CLK at 298.6 ps)
   PASS ff insertion delay 212.8 ps, limit 380 ps (at u_mac_array.g_lane[0].u_lane.product_re[1]$_DFF_P_/CLK)
   PASS ff skew 33.7 ps, limit 60 ps (u_mac_array.window_new[37]$_DFFE_PP_/CLK at 179.1 ps)

The strip's skew is 1.3 ps under the limit. Its tree, built on the strip's
own placement, has its first branch point at (215.2, 73.4) um, near where
run 11's base tree had it; the tree repair on its global routes took the
estimate from 84.1 to 49.2 ps. A probe repaired the strip's tree once more
on the routed, extracted design, before the routed timing repair (a
session of its own on the strip's routed database, not part of the flow):
the clock check then read 38.7 ps of skew, but 368.0 ps of insertion
delay, and the flow's extracted setup fell to +2.4 ps. It was not taken,
and the strip goes to sign-off with 58.7 ps.

The model check (make liberty-check), largest differences::

   base   PASS FF setup: largest difference -3.29 ps at scan_in[0] setup rise on clk_core at 80 ps, 40 fF (model -44.51, flat -41.22), limit 5 ps
   strip  PASS FF setup: largest difference -4.04 ps at scan_in[12] setup rise on clk_core at 80 ps, 40 fF (model -73.31, flat -69.27), limit 5 ps

The DEF comparison of the two revisions (make pins-check)::

   west: 105 pins, 105 identical, same order
   north: 131 pins, 131 moved by the band, same order
   east: 68 pins, 68 identical, same order
   south: 114 pins, 114 identical, same order
   supply: 2 pins, 76 straps, 76 kept
   PINS PASS

The floorplan, scan, flow and SLVT checks and the reset run on the routed
netlist passed in the base (make layout-checks). The pictures
runs/layout-routed.png and runs/strip-routed.png are these two layouts,
routed (flow/picture.tcl with the wires shown).
