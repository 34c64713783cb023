Layout run 6: clock trees with the macros on the register tree
==============================================================

The clock stage (``flow/cts.tcl``) builds one tree for each of
``clk_core``, ``clk_stream`` and ``clk_reg`` on the placement of layout
run 5's flow, run on the netlist of synthesis run 4 (commit 48e7af9, the
RTL of the current head) into a folder of its own. It reads the SS and FF
libraries with the macros' typical views, takes the macros' clock pins off
before the tree, hangs them on the register tree after it, and then reads
the functional constraints again with ``::clock_tree_built`` set, so that
the port budgets follow the mean arrival at the registers. Setup is
repaired at SS and hold at FF with a hold margin of 10 ps, and the cells
are legalized again.

The tree builder takes BUFx8, BUFx12f and BUFx16f (LVT), a skew bound of
40 ps, a slew aim of 60 ps and a repeater every 100 um. Clock wires are
priced at M5's resistance. The nets above the leaves (146 of them) route
on M5 to M7 with a rule of double width on M5 and double spacing on M5 to
M7. M6 and M7 allow only the widths of their width table (0.032 um, then
0.16 um and more), so the rule keeps their width single. Leaf nets reach
the register pins on the signal layers with the default rule.

How the figures are measured
----------------------------

``flow/clock_arrivals.tcl`` reads a database at both corners and writes
the early and late arrival of the rising clock edge at every register
clock pin and at all 23 macro clock pins. ``scripts/check_clock.py``
judges the core tree from that table. Insertion delay is the latest late
arrival at a core sink, and skew is the spread of the late arrivals over
the 22,826 core registers and the 21 macro pins on ``clk_core``, so the
derates do not count twice. Clock gates are no sinks and are left out.
A placed tree is timed on the placement estimate, a routed one on
extracted wires (``CLOCK_ESTIMATE=extraction``), in a session that
writes no database.

Macros on the register tree
---------------------------

The first tree hung each macro pin on the leaf net whose driver stood
nearest. Two banks landed on a net of clock gates high in the tree and the
ingest banks on leaves 62 and 75 um away::

   FAIL ss skew 142.4 ps, limit 60 ps (u_chan_store.u_filt2.u_macro/clk at 210.8 ps)
   FAIL ff skew 87.3 ps, limit 60 ps (u_chan_store.u_filt2.u_macro/clk at 134.1 ps)

Each macro pin now gets a buffer of its own beside it, of the same cell
as the nearest leaf buffer that drives registers, and fed from the net
that feeds that leaf. The macros then arrive 15 ps before to 17 ps after
the registers' mean at SS. The ingest banks' read clocks (``rclk``) hang
on the core tree and their write clocks (``wclk``) on the stream tree.

The trunk from the south pin
----------------------------

The root buffer stands at the core clock's pin (206.6, 2.4 um). Two
branches run north side by side through the middle of the die to 64 and
69 um, and the next level stands around the centre, from (188.5, 127.2)
to (233.2, 130.7 um), from where the tree spreads to the quadrants.

Routed arrivals
---------------

Routed, the first trees that passed at placement failed on extracted
wires. A top-level net of the core tree (``clknet_1_0__f_clk_core``, one
BUFx16f driving three buffers about 280 um apart) came out 491 um long on
M6 and M7, because M6 over columns B and C, the only east-west layer that
clock trunks may take there, was full. Its far load arrived 221 ps after
its driver::

     3   86.65   41.10   51.64   86.88 ^ clkbuf_1_0__f_clk_core/Y (BUFx16f_ASAP7_75t_L)
     1   12.61   44.36  221.46  308.35 ^ clkbuf_2_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)

Two fixes went into the next run: the tree builder now puts a repeater
at least every 100 um, and the global routing stage evens out the trees
on their global routes before it repairs the data paths (a tool hook,
see the routing record).

Results
-------

The placed tree of the final run has 709 buffers on the core clock, 8 to
11 levels and 613 leaf buffers, and 52 and 6 on the stream and register
clocks. "Routed" is the database after routing and repair on extracted
wires.

=====================  ===========  ===========  ===========  ===========  ===========
figure                 macros on    own leaf     own leaf     final tree   final tree
                       leaf nets    buffers      routed       placed       routed
=====================  ===========  ===========  ===========  ===========  ===========
insertion SS           353.1 ps     339.5 ps     442.5 ps     344.3 ps     350.2 ps
skew SS                142.4 ps     31.2 ps      161.5 ps     24.0 ps      46.9 ps
insertion FF           221.4 ps     215.4 ps     300.8 ps     217.6 ps     212.9 ps
skew FF                87.3 ps      31.9 ps      133.9 ps     29.1 ps      28.8 ps
check                  2 failed     8 passed     3 failed     8 passed     8 passed
=====================  ===========  ===========  ===========  ===========  ===========

The stream tree arrives at 285 ps at SS with 13 ps of skew, and the
register tree at 72 ps with 2 ps, routed and extracted. On the router's
own estimate instead of extraction, the routed core tree reads 385.2 ps
of insertion at SS, over the 380 ps limit, and 46.7 ps of skew. Sign-off
extracts the wires, so the extracted figure is the one that counts, but
the margin is thin. Sign-off's clock group passed all 22 items on the
final routed database: it puts the core clock's mean arrival at 306 ps
at SS, the skew at 43.7 ps and the clock slew at TT at 45.4 ps, against
60 ps.

The check failed as it should on the routed tree with limits tightened on
the command line, and on a missing and an empty table::

   $ python3 scripts/check_clock.py build/layout3/run2/reports/clock_arrivals.tsv --skew-limit 25 --insertion-limit 300
   FAIL ss insertion delay 339.5 ps, limit 300 ps (at u_ingest.u_ibuf0.u_macro/rclk)
   FAIL ss skew 31.2 ps, limit 25 ps (u_search.held[1][50]$_DFF_P_/CLK at 308.4 ps)
   FAIL ff skew 31.9 ps, limit 25 ps (u_search.held[0][282]$_DFF_P_/CLK at 183.4 ps)
   clock: 5 passed, 3 failed

Timing and hold repair
----------------------

The tree cost setup on paths that launch behind a clock gate, which the
builder balances coarsely (CTS-0927: ``clk_core`` reaches a clock gate
177.8 ps before its last register). The rows after repair are taken
again on the saved database, in a session of their own.

========================  ===========  ===========
figure                    SS           FF
========================  ===========  ===========
setup WNS, ideal clocks   +16.8 ps     (not run)
setup WNS, tree           -25.4 ps     met
setup WNS, after repair   -14.6 ps     +111.3 ps
setup TNS, after repair   -0.06 ns     0
hold WNS, tree            -14.5 ps     -27.4 ps
hold WNS, after repair    +21.8 ps     +1.1 ps
========================  ===========  ===========

Hold repair at the tree found 2,432 endpoints and added 3,429 buffers,
and the setup repair another 98. Most are on scan inputs, whose paths
from the neighbouring flop are short. The design then has 104,183 cells
without taps (51,341 um2 with the macros, 62%).

What was not checked
--------------------

The skew figure leaves out OCV and CRPR, which the timer's own reports
put on top. The useful-skew options of the tree builder were not tried. Hold at the fast
corner uses the macros' typical views.
