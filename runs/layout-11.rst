Layout run 11: no overflow at detailed routing, clock skew over the limit
=========================================================================

Layout run 11 took up layout run 10 (design review, R5-3) with the two
edits that run 10 had tried but not committed, the south pin order of its
second probe, and one more change of the router's model. Both revisions
then started detailed routing with no gcell edge over capacity, routed
with no violation, met timing in the flow's own extraction and passed the
model check. The clock check (make clock-check) then failed in both: the
core tree's skew at SS was 66.6 ps in the base and 73.2 ps in the strip,
against the specification's 60 ps. Neither layout went to sign-off, and
commits 5dbf98d and da287bf take the changes back, so layout run 9 and
strip layout run 6 stay the signed-off layouts.

The scripts are those of commit 56b301b (with 9e24a92). The netlist was
the frozen synthesis of 55310dd, rebuilt on this machine, and the flow ran
on 8 threads; both revisions took 9 minutes from the floorplan to GDS.

The changes
-----------

- The router keeps no M6 reserve (as in layout run 10) and 10% on M7,
  the top signal layer, on which no signal wire comes down from above.
  Placement and the tree keep their 25% and 10% estimates.
- The route stage routes every net again with the nets' slack in view,
  tries up to five more net orders where an edge is left over capacity,
  and stops with an error if none clears them. scripts/check_flow.py
  fails a route log whose last order left one.
- The routed repair keeps every round that gains (``-all_gains``) and
  aims at a 10 ps setup margin.
- The south pins that stood under column C (scan_in, scan_en, reg_req,
  reg_write, reg_addr, reg_wdata) move to the east end of the south group.
  clk_core stays at the middle of the edge, and the other clock pins
  beside it.
- The strip's floorplan keeps the base's hold buffers that drive a port.

Why M7
------

With only the M6 model and the pin order, the base started detailed
routing with no edge over capacity at the second net order, but the
strip's route stage stopped: its orders left 4, 3, 3, 2, 2 and 2 edges,
and with ten more orders 3, 4, 3, 3 and 3. The edges lay between lane 3
and column B, at x = 93 to 101 um and y = 98 um, one track over a vertical
capacity of 27 or 22 tracks (M3, M5 and M7 together, fewer where an M5
strap stands). The cells there fill 20 to 24% of the rows; the wires that
cross are long nets from the filter banks of columns A and B to the lanes,
and repair buffers on them. M7 was 26% used. In sessions of their own on
the strip's global-route database, an M7 reserve of 10% left no edge over
capacity in each of four net orders, in the strip and in the base, and 0%
left one edge in one of four.

Results
-------

The flow's own figures:

================================  ============  ============  ============  ============
figure                            base, run 9   base, run 11  strip, run 6  strip, run 8
================================  ============  ============  ============  ============
edges over capacity, route stage  8             1, then 0     26            49, then 0
router violations                 0             0             0             0
SS setup at global route          +5.4 ps       -58.2 ps      -4.2 ps       +8.0 ps
SS setup, extracted               +14.1 ps      +10.7 ps      +1.2 ps       +10.3 ps
FF hold, extracted                +10.1 ps      +10.2 ps      +10.2 ps      +10.1 ps
SLVT after routing                19.3%         10.5%         19.8%         12.3%
cells after routing               110,853       109,939       113,635       113,795
utilization after routing         63%           63%           66%           66%
model check, largest difference   3.82 ps       4.77 ps       4.53 ps       3.00 ps
================================  ============  ============  ============  ============

SLVT share by stage (limit 28%), from the stage logs::

   base   place: 101076 cells, 9406 SLVT (9.3%)
   base   cts: 104946 cells, 10301 SLVT (9.8%)
   base   global route: 109920 cells, 11486 SLVT (10.4%)
   base   route repair: 109939 cells, 11585 SLVT (10.5%)
   strip  place: 103780 cells, 7955 SLVT (7.7%)
   strip  cts: 107238 cells, 11750 SLVT (11.0%)
   strip  global route: 113699 cells, 14023 SLVT (12.3%)
   strip  route repair: 113795 cells, 14036 SLVT (12.3%)

Placement put the output stage's 2,074 registers between x = 279.9 and
410.0 um in the base, 47.8 um from the east edge on average (35.1 um in
run 10), and between 287.7 and 410.0 um in the strip (40.5 um). The
model check's largest differences were at reg_write (FF setup, base) and
beam_tvalid (SS setup, strip); scan_in no longer led.

``make overflow-bad`` (the route stage with a 15% M6 reserve) stopped after
six net orders that left 2,615, 2,580, 2,449, 2,471, 1,431 and 2,685 edges
over capacity.

The clock check
---------------

make clock-check on the base's final database, extracted::

   PASS ss insertion delay 369.9 ps, limit 380 ps (at u_detout.entries[1].layers[106]$_DFF_P_/CLK)
   FAIL ss skew 66.6 ps, limit 60 ps (u_tracker.entry_line[195]$_DFF_P_/CLK at 303.4 ps)
   PASS ff insertion delay 219.5 ps, limit 380 ps (at u_search.held[1][122]$_DFF_P_/CLK)
   PASS ff skew 34.3 ps, limit 60 ps (u_tracker.entry_line[195]$_DFF_P_/CLK at 185.2 ps)

The same script on the strip's final database::

   PASS ss insertion delay 362.2 ps, limit 380 ps (at u_search.held[2][496]$_DFF_P_/CLK)
   FAIL ss skew 73.2 ps, limit 60 ps (u_tracker.entry_line[52]$_DFF_P_/CLK at 289.0 ps)
   PASS ff insertion delay 228.1 ps, limit 380 ps (at u_search.held[2][496]$_DFF_P_/CLK)
   PASS ff skew 50.8 ps, limit 60 ps (u_tracker.finished[191]$_DFF_P_/CLK at 177.2 ps)

The base's late arrivals at SS, by stage, from flow/clock_arrivals.tsv
written on each stage's database (the tree on placement estimates, the
global routes on their own estimate, the routed stages extracted), in ps:

============================  =========  =========  ==========  ==========  ==========
                              run 9,     run 11,    run 11,     run 11,     run 9,
                              tree       tree       global      routed      routed
============================  =========  =========  ==========  ==========  ==========
core skew, macros included    22.2       44.6       55.1        66.6        37.5
output stage, mean            344.6      338.2      383.9       353.5       332.6
output stage, latest          349.4      345.6      400.6       369.9       337.6
tracker's entry_line, first   331.8      324.7      368.3       303.3       317.8
ibuf1's read clock            349.4      366.5      410.1       344.3       333.4
============================  =========  =========  ==========  ==========  ==========

So the tree was already twice as skewed as run 9's when it was built on
the new placement, and from the global routes on the output stage's
leaves lay about 20 ps later than run 9's while the tracker's earliest
stayed early. A probe then separated the tree from the router's model:
sessions of their own routed a tree database globally and read the tree's
skew estimate, as the global-route stage's tree repair prints it before
it acts (clk_core, SS):

=========================================  ===========================
tree and router's model                    skew on the global routes
=========================================  ===========================
run 9's tree, run 9's model (the stage)    60.4 ps
run 9's tree, run 11's model               59.3 ps
run 11's tree, run 9's model               102.3 ps
run 11's tree, run 11's model (the stage)  113.6 ps
=========================================  ===========================

So the router's model moves the tree's skew by about 10 ps, and the tree
built on run 11's placement, with the south pins moved, carries most of
it. No fix was tried in this run.

What is left for R5-3
---------------------

Run 11 shows that both revisions can start detailed routing with no edge
over capacity and keep timing and the model check; what it lost is the
clock tree's skew. A next run needs the tree on the new pin order rebuilt
until its skew on the global routes is near run 9's, judged by the clock
check before routing. R5-3 stays
open at layout run 9's 8 and strip layout run 6's 26 tracks.
