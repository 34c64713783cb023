Layout run 1: Gram banks in columns or in rows
==============================================

The plan stands the nine Gram banks in three columns around the search
engine (G0 to G2 at MY, G3 to G5 at R0, and G6 to G8 behind them with a
pin channel). This run placed the same netlist twice, once with that
floorplan and once with the banks in two rows along the south and north
core edges, and judged both at global route by congestion and by the
slack of the engine's Gram read stage (stage 1, from the bank's clock
through the 9-to-1 multiplexer to the column registers
``u_search.step_operand`` and ``u_search.unit_operand``).

Both variants used the synthesized netlist of 128,758 cells (27,909
registers, 52,409 um2 with the macros), which synthesis itself missed by
342 ps in the MAC lanes. The die came out 434.700 by 217.350 um at 57.99%
utilization. West of the tracker band both floorplans are the same. In the
rows variant G0 to G4 stand along the south edge and TDQ and G5 to G8 along
the north edge, alternating R0 and MY so that each MY bank faces an R0 bank
across an 8 um pin channel, and the engine and output stage take the band
between the rows. Each variant ran the floorplan, scan swap, power grid
and placement scripts in the layout tool, on 8 threads, into a folder of
its own (``GRAM_LAYOUT=rows LAYOUT_DIR=build/layout/rows`` for the rows),
with the functional constraints at the slow corner and their 5% and 10%
derates, placement seed 1, and ideal clocks.

Results
-------

====================================  ==============  ==============
after global route                    columns         rows
====================================  ==============  ==============
overflow (tracks)                     1,244           2,035
overflow on M6 (tracks)               1,188           1,877
die area above 100% of routing        1.0%            0.9%
WNS                                   -271 ps         -374 ps
TNS                                   -83.0 ns        -162.0 ns
Gram read stage, worst slack          -11.4 ps        -374.3 ps
Gram read stage, TNS                  -0.011 ns       -10.8 ns
worst slack through bank read data    -11.4 ps        +58.8 ps
====================================  ==============  ==============

In the rows variant the read data itself arrives earlier, since no bank
stands behind another, but the bank select now has to reach multiplexer
cells spread over 192 um of the east half. Its worst path runs from the
select register through 18 buffers::

   Startpoint: u_search.held[1][14]$_DFF_P_
   Endpoint: u_search.step_operand[23]$_DFF_P_
     23.79   87.71 ^ rebuffer16331/Y (BUFx16f_ASAP7_75t_SL)
     66.30  272.03 v load_slew53404/Y (BUFx3_ASAP7_75t_R)
     ...
     28.29  740.39 v rebuffer16412/Y (BUFx2_ASAP7_75t_R)
     41.77  782.16 v _151185_/Y (AO332x2_ASAP7_75t_SL)
   -361.34   slack (VIOLATED)      (after placement; -374.3 ps after global route)

In the columns variant the worst Gram read path comes from u_gram8, which
stands behind G3 to G5, and its data crosses G5 on M6::

   Startpoint: u_search.u_gram8.u_macro
   Endpoint: u_search.unit_operand[255]$_DFF_P_
    239.80  239.80 v u_search.u_gram8.u_macro/rd_out[239] (fakeram7_64x256)
    113.46  550.55 ^ _178361_/Y (AO32x1_ASAP7_75t_SL)
    -11.36   slack (VIOLATED)

The worst paths of the whole design are in the MAC lanes in the columns
variant (``u_mac_array.g_lane[3].u_lane.b_re[0]``, -171 ps after placement)
and in the engine's select fanout in the rows variant.

Congestion
----------

In both variants the overflow sits at the west edge of column B and the
east edge of column C (``runs/layout-1-columns.png`` and
``runs/layout-1-rows.png`` mark each crowded global-route cell over the
cell density). Over a macro only M6 runs horizontally, so every net from
the lanes to the tracker band, the engine and the Gram banks crosses B and
C on M6. A count on the placed columns variant gave 1,997 nets with pins on
both sides of B and C, against the specification's estimate of about
1,600, and about 2,000 M6 tracks that the global router allows over the
stacks. The rows variant crowds C's east edge more than twice as much (797 cells
against 329 in the 10 um beside it).

The columns variant also crowds G3's west edge (188 cells), where 1,393
nets from G6 to G8 cross G3 on M6.

Decision
--------

The Gram banks stay in columns, as the plan has them. The rows variant
is worse on both counts that were judged: it overflows 64% more, and its
Gram read stage misses by 374 ps against 11 ps, because the select fanout
to nine spread banks costs more than the read data gains. GRAM_LAYOUT
keeps both variants selectable, and ``columns`` is the default.

What was not checked
--------------------

Each variant ran with one placement seed, before any clock tree and with
ideal clocks, so the slacks are estimates. The SRAM timing rests on the
typical-only views with the 10% derate, so the Gram read figures are
estimates too. The north row of the rows variant stands against the core's
north edge and would have to move for the strip revision. Nothing was
routed in detail.
