Layout run 7: routing the 4-lane slice
======================================

The slice now routes without a violation. The netlist of synthesis run 4
(commit 48e7af9) went through every layout stage in one folder, on 8
threads: floorplan, scan swap, power grid, placement, clock trees (layout
run 6), global routing with repair, detailed routing, repair on the
routed design and the final database. Signals route on M2 to M7 and
clock trunks on M5 to M7. Timing is at SS and FF with the functional
constraints and their derates, on propagated clocks.

Congestion over columns B and C
-------------------------------

The first global route of the tree overflowed by 5,194 tracks, 4,836 of
them on M6, and the late paths came back at -583.7 ps at SS, because the
router had sent the buses round the crowded gcells::

   M6             1363568        659840           48.39%             2 /  0 / 4836
   Total          9112377       2783068           30.54%             6 /  4 / 5194

The overflow lay at the west edge of column B (x from 100 to 120 um,
2,602 tracks) and the east edge of column C (160 to 180 um, 2,611), and
two thirds of it below y = 60 um, where the channel banks' buses cross.
Over the stacks M6 is the only east-west layer, and 2,079 nets cross both
columns against 2,775 M6 tracks, from which the router kept 25% back.
Summed across the columns the shortage was only about 50 tracks. M6
carries no pin access over a macro, so the router now keeps 10% of M6 in
reserve instead of 25% (the other layers keep 25%). The overflow fell to
37 tracks.

Violations at the stacked banks
-------------------------------

Detailed routing then closed to 26 violations after 18 rounds and gave
up (DRT-9910). All 26 were on M4 at the seams of stacked banks, where the
lowest pin of the upper bank (``rd_out[0]``, 0.048 um above its edge)
lies next to the supply pins of the bank below::

   Metal Spacing   M4  109.620  86.160  net:_028885_ inst:u_chan_store.u_chan1.u_macro
   Short           M4  109.620  86.208  net:_028885_ inst:u_chan_store.u_filt2.u_macro
   Metal Spacing   M4  360.707  79.248  net:_024917_ net:VSS

The banks of a stack now stand 0.48 um (ten M4 tracks) apart, so the
tallest stack is 178.56 um instead of 177.6 um. Routing then left no
violation.

Timing on the global routes
---------------------------

The repair on the global routes buffers the nets that route far longer
than the placement estimate took them, then sizes and buffers for setup
and pads hold. In the second run a detour of a clock trunk round the full
M6 (layout run 6) also put 160 ps of skew into the core tree. The clock
stage now repeats its buffers every 100 um, and the global routing stage
evens the trees out on their global routes before the repair, which took
the worst setup on the global routes from -245.2 to -158.2 ps before
repair and from -70.3 to -50.2 ps after it.

The misses left after detailed routing are long nets and deep adders:

===================================================  ============================================  ==========
start                                                end                                           slack
===================================================  ============================================  ==========
``u_mac_array.u_gram.cycle_hot[7]``                  ``u_mac_array.g_lane[1].u_lane.b_ir[19]``     -78.3 ps
``u_ingest.u_ibuf1.u_macro``                         ``u_ingest.u_core.stage_words[91]``           -76.5 ps
``u_mac_array.g_lane[0].u_lane.digits_rr[1][14]``    ``u_mac_array.g_lane[0].u_lane.part_re[25]``  -74.9 ps
``u_chan_store.u_chan0.u_macro``                     ``u_tracker.u_trk_dec.u_macro``               -63.7 ps
===================================================  ============================================  ==========

These are from the second and third runs. The repair on the routed
design (``flow/route_repair.tcl``, with a tool hook) extracts the wires,
resizes and buffers the late paths and routes them again. In two rounds
it took the fourth run's worst setup from -52.0 ps to +1.0 ps on
extracted wires::

   [INFO RCX-0910] Routed: setup slack -50.921, total -1525.272, hold slack 6.318, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack -3.061, total -3.061, hold slack 10.157, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 1.029, total 0.000, hold slack 10.157, pins at or over limits 0.

The scan enable's tree
----------------------

Sign-off's timing of the fifth run passed setup and hold in both modes,
but its reports held 169 pins at SS over the library's slew limit of
320 ps, all on the scan enable's tree, which repair had never seen::

   load_slew29597/A                        0.320000    0.497309   -0.177309 (VIOLATED)
   u_mac_array.g_lane[3].u_lane.product_re[10]$_DFF_P_/SE    0.320000    0.496094   -0.176094 (VIOLATED)

The functional constraints hold ``scan_en`` at 0, and under that constant
the layout tool leaves the slew of the enable's nets out of its checks.
Freed, its own extraction showed the same pins at 531 ps. The routing
stages now lift the constant and make the enable's paths false, so that
repair mends the slews without timing the enable at the core period.
With the tree's slews mended, the repair on the global routes also ended
at -11.1 ps instead of -50.2 ps.

Results
-------

Each column is one run from the clock trees on; the last two share their
placement and trees. Slacks are on the router's own estimate from its
routes, and on extracted wires where marked.

=================================  ==========  ==========  ==========  ==========  ==========
figure                             M6 at 25%   M6 at 10%   banks       trees       enable
                                                           apart       evened      free
=================================  ==========  ==========  ==========  ==========  ==========
overflow (tracks)                  5,194       37          36          45          45
setup WNS SS, global route         -583.7 ps   -195.5 ps   -245.2 ps   -158.2 ps   -158.2 ps
setup WNS SS, repaired             (stopped)   -73.9 ps    -70.3 ps    -50.2 ps    -11.1 ps
router violations                  (not run)   26          0           0           0
setup WNS SS, routed               (not run)   -74.9 ps    -78.3 ps    -50.0 ps    -19.6 ps
setup TNS SS, routed               (not run)   -5.15 ns    -1.48 ns    -2.28 ns    -0.60 ns
setup WNS SS, routed, extracted    (not run)   (not run)   (not run)   -52.0 ps    -12.3 ps
setup WNS SS, repaired, extracted  (not run)   (not run)   (not run)   +1.0 ps     +0.7 ps
hold WNS FF, repaired, extracted   (not run)   (not run)   (not run)   +10.2 ps    +10.1 ps
=================================  ==========  ==========  ==========  ==========  ==========

The final database, on extracted wires after the repair on the routes:

=========================  ===========  ===========
figure                     SS           FF
=========================  ===========  ===========
setup WNS                  +0.7 ps      +70.2 ps
setup TNS                  0            0
hold WNS                   +23.7 ps     +10.1 ps
core clock insertion       350.2 ps     212.9 ps
core clock skew            46.9 ps      28.8 ps
=========================  ===========  ===========

On the router's estimate the same database reads -9.5 ps at SS (TNS
-0.05 ns, 24 ends), since the estimate prices the long nets higher than
extraction. The final run has 109,501 cells without taps and fillers,
51,983 um2 with the macros (63% of the core), 1,472,265 um of wire
(M6 357,497 um, M3 278,862 um, M5 273,423 um) and about 8,200 hold
buffers. The antenna check found nothing, as ASAP7 has no antenna rules.

============  ==========
stage         wall time
============  ==========
placement     1:04
clock trees   1:26
global route  2:13
routing       1:42
repair        0:35
GDS           0:21
============  ==========

Detailed routing itself took 92 s. The GDS (``build/layout3/run6/bsdet.gds``)
was streamed by ``flow/gds.py`` from the final DEF with the kit's cell
layouts. The three macro cells have no layout in the kit and stay empty,
as allowed for ``fake.*``. ``runs/layout-routed.png`` shows the routed
wires on M2 to M7 without the supply nets.

Sign-off timing
---------------

Sign-off's own extraction and timing at SS, TT and FF ran through a copy
of the configuration that names a run's DEF and GDS, first on the fifth
run (``signoff run build/layout3/bsdet_run5.toml --only slack,clocks -j
4 --out build/layout3/signoff``), then on the final one with the
electrical group (``bsdet_run6.toml --only slack,electrical,clocks -j 6
--out build/layout3/signoff6``)::

   run 5:  PASS  slack        42 of 42 items passed, 871 s
   run 5:  PASS  clocks       22 of 22 items passed, 2131 s
   final:  PASS  electrical   13 of 13 items passed, 494 s
   final:  PASS  slack        42 of 42 items passed, 498 s
   final:  PASS  clocks       22 of 22 items passed, 1686 s

======  ======  =============  =============  =============  =============
mode    corner  setup, run 5   hold, run 5    setup, final   hold, final
======  ======  =============  =============  =============  =============
func    SS      +6.8 ps        +9.6 ps        +15.4 ps       +22.8 ps
func    TT      +63.4 ps       +9.9 ps        +57.5 ps       +15.5 ps
func    FF      +87.0 ps       +6.7 ps        +78.2 ps       +9.7 ps
shift   SS      +133.5 ps      +9.6 ps        +133.1 ps      +22.8 ps
shift   FF      +394.0 ps      +6.7 ps        +393.9 ps      +9.7 ps
======  ======  =============  =============  =============  =============

On the fifth run the worst setup at SS was a lane product path
(``u_mac_array.g_lane[1].u_lane.b_rr[1]`` to ``part_re[16]``), and
sign-off read it 5.8 ps above the layout tool, as it read the final run
14.7 ps above. On the final run its clock group puts the core clock's
mean arrival at 306 ps at SS, its skew at 43.7 ps, the port skew at 17.6
ps and the clock slew at TT at 45.4 ps (43.2, 18.3 and 43.3 on the fifth
run), and no pin is over a slew limit in either mode.

What was not checked
--------------------

Of sign-off's groups only slack, electrical and clocks were run. The
paths through the macros rest on their
typical views, as sign-off notes. The routed core tree reads 5 ps over
its insertion limit on the router's estimate, though it passes on
extracted wires. Placement and the clock stage still repair under the
constant enable. The floorplan check counts the stack height from the
lowest to the highest bank and will now report 178.56 um against its
limit of 177.6 um. The GDS was not checked against DRC or LVS, and the
power grid's drop and the equivalence of the routed netlist were not
checked. The trees' repair on the global routes and the repair on the
routed design come from tool hooks (``GLOBAL_ROUTE_HOOK`` and
``ROUTE_REPAIR_HOOK``). Without them the flow runs, but the trees are not
evened out and the routed design keeps its misses.
