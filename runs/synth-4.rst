Synthesis run 4: the core clock met before layout
=================================================

Run 4 synthesized commit 48e7af9 in the same way as runs 1 and 3. Since
run 3, the lane products are built in carry-save form with every select
registered, the tracker was rebuilt around a smaller accumulator, and the
sequencer's credit and job paths were shortened. The constraints are
those of run 3.

::

   Note: [FLOW-040] 89547 cells, 24660 of them registers, area 47251.0; the clock of 678 ps
         is met with 1 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_mac_array.g_layer[7].first[0]$_DFF_P_/QN
         to u_mac_array.g_layer[7].value_re[40]$_DFF_P_/D

========================  ============  ============  ============
figure                    run 1         run 3         run 4
========================  ============  ============  ============
cells                     128,782       113,786       89,547
registers                 27,829        26,252        24,660
area (um2)                52,370.6      50,234.1      47,251.0
SLVT share                17.8%         11.7%         7.4%
estimated slack           -95 ps        -52 ps        +1 ps
worst setup, OpenSTA      -132.4 ps     -180.3 ps     +21.2 ps
failing ends, OpenSTA     1,125         46            0
worst hold, OpenSTA       -21.2 ps      -21.2 ps      -21.2 ps
========================  ============  ============  ============

The OpenSTA figures are from the netlist alone, as before: SS, the
functional SDC, ideal clocks, no wire parasitics.

============  ========  ============  ==============
unit          cells     registers     worst setup
                                      (ps)
============  ========  ============  ==============
mac_array     36,170    8,133         26.1
search        27,913    9,003         21.2
ingest        9,513     2,368         90.7
tracker       5,024     1,550         59.8
detout        3,321     2,066         80.0
loader        2,941     829           54.8
regs          2,381     470           78.2
chan_store    2,254     14            178.4
sched         1,444     212           101.7
============  ========  ============  ==============

Setup now holds in every unit before layout, but with little room: the
synthesis estimate, which counts wires, leaves 1 ps on the Gram
accumulate of the MAC array and 4 ps on stages 2 and 4 of the search
engine, and the two port inputs keep 6 ps (``beam_tvalid`` into the
stream port) and 7 ps (``det_tready`` into the output stage). Placement
and the clock tree will take more than that, so these paths stay the ones
to watch. The hold misses are the register port's inputs, which have a
minimum delay of 0 into their first register, and placement mends them.

The cell area is 13,413 um2, so at 58% utilization the outline comes to
about 404 um by 202 um, against 393 um by 197 um in the specification.
``make early`` on this netlist passed sdc, constrained and exceptions in
both modes (59,956 timed endpoints, 38 exceptions over 788 endpoints).
No path between two clocks is left without a bound.

The netlist was then taken through the floorplan, scan swap, power grid
and placement with scan stitching, with the layout scripts of 8c5ba01, in
a build folder of its own. ``make early`` on that placed DEF passed sdc,
constrained, exceptions and the tap rule in both modes, with 109,280
timed endpoints once the scan paths are in. The placement script's own
report, before the clock tree, gave these misses::

   failing unit: u_ingest            4 endpoints, worst    -35.1 ps
   failing unit: u_mac_array        33 endpoints, worst    -88.6 ps
   failing unit: u_search            5 endpoints, worst    -23.9 ps
   failing unit: u_tracker          23 endpoints, worst    -50.9 ps

The same folder was then taken on through the clock tree, global and
detailed routing, the repair on extracted wires and the GDS merge, by
``make gds`` with the layout scripts of b4b0cc5 and the hooks of bd70d06,
on 4 threads in about 25 minutes. The layout tool's own figures at the
end (its extraction, not the sign-off's)::

   extracted: ss setup WNS 0.9 ps TNS 0.0 ps (0 ends), hold WNS 17.9 ps TNS 0.0 ps (0 ends)
   extracted: ff setup WNS 81.9 ps TNS 0.0 ps (0 ends), hold WNS 10.2 ps TNS 0.0 ps (0 ends)
   route repair: 0 violations left by the router
   Design area 51844 um^2 63% utilization.

Global routing left 44 tracks of overflow on 43 gcell edges, all with
free tracks, and detailed routing closed them.

The sign-off's timing group then ran on that final DEF, with the
configuration of signoff/bsdet.toml plus three [[crossing]] entries (the
reset pins, the synchronized levels and pointers, and the held words),
and its crossings check on the same DEF::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 168 pins over; worst load_slew29597/A 0.4973 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc, constrained, exceptions, corners, parasitics
   PASS  crossings    5 of 5 items passed
   figures: setup_slack_ns=0.006783 hold_slack_ns=0.006685 timed_endpoints=1.0928e+05

So both SDCs hold in a whole timing run after the tree, with the port
budgets on their reference pins, and setup and hold meet in both modes at
every corner, as estimates, since the SRAM views are typical only. The
slew misses are at the inputs of buffers that the layout's repair added
(``load_slew*``), so the nets that drive them need stronger drivers.
No bench, gate simulation or equivalence check has passed on this netlist
yet: ``make equiv`` on it ended inconclusive (exit 2) after 47 minutes
on 8 threads.
