Beamspace detector slice: integration
=====================================

``bsdet`` is delivered as one hard block in ASAP7, in two revisions. The
base ``bsdet`` has the full outline, and ``bsdet_strip`` gives a band of
10.53 um along the north edge to the channel estimator. Each is a flat
layout of about 111,000 to 114,000 cells and 21 SRAM macros, routed on M2
to M7, with its supply pins on M7 and the chip grid above it on M8 and
M9. The two share the netlist (the strip's changes only by buffers and
sizes), the west, east and south pins, the macro places and the port
budgets. Their ports and behaviour are given in "Beamspace detector slice:
interface".

The layouts of release 1.4 are layout run 15 and strip layout run 13,
signed off by sign-off run 9 and strip sign-off run 6, and the views in
handoff/ are those of ``make views`` on them. Unless a table says
otherwise, the figures below come from the layouts of release 1.2 (layout
run 13 and strip layout run 10), which share the floorplan, pins, clock
trunk and supply grid of release 1.4; the README gives the signed-off
figures of release 1.4. The README lists what is still open in its section
"What is closed and what is open".

Outline
-------

The block is a rectangle with its origin at the lower left corner. Its
rows and its own grid stand inside a core margin of 2.16 um.

==============  ==============================  ==============================
item            ``bsdet``                       ``bsdet_strip``
==============  ==============================  ==============================
die             413.64 x 206.82 um (85,549      413.64 x 196.29 um (81,193
                um2)                            um2)
core            409.32 x 202.50 um, from        409.32 x 191.97 um, from
                (2.16, 2.16)                    (2.16, 2.16)
utilization     57.99% at the floorplan, 63%    64.60% at the floorplan, 66%
                after routing                   after routing
block layers    M1 to M7, signals on M2 to M7   the same
supply pins     VDD and VSS, 38 M7 straps each  the same, ending at y 194.1
chip layers     M8 and M9 over the whole block  the same
==============  ==============================  ==============================

The base keeps the full outline, frozen with the RTL (specification,
"Floorplan"). The strip revision keeps the width and the south edge, and
its die is 39 rows (10.53 um) shorter, 413.64 x 196.29 um (specification,
"Revisions").

Pins
----

Every signal pin is one rectangle at the die edge, 0.084 um deep. It is
0.084 x 0.024 um on M4 on the west and east edges, and 0.024 x 0.084 um
on M5 on the north and south edges. The pins of a bus stand in index
order, from south to north on the west and east edges and from west to
east on the north and south edges. The positions below are pin centres
along the edge, in um.

=====  =====  ============================================  =====  ====================  ==============
edge   layer  pins, in order                                count  span                  pitch
=====  =====  ============================================  =====  ====================  ==============
west   M4     beam_tdata[0:95], beam_tuser[0:5],            105    y 5.868 to 190.572    1.776
              beam_tvalid, beam_tlast, beam_tready
north  M5     load_data[0:127], load_first, load_valid,     131    x 64.956 to 107.964   0.288 to 0.336
              load_ready
east   M4     det_tdata[0:63], det_tuser, det_tvalid,       68     y 6.348 to 190.092    2.736 to 2.784
              det_tlast, det_tready
south  M5     scan_in[0:15], scan_en, reg_req, reg_write,   114    x 147.276 to 255.756  0.96
              reg_addr[0:7], reg_wdata[0:31], rst_reg_n,
              clk_reg, rst_core_n, clk_core, clk_stream,
              rst_stream_n, reg_ack, reg_rdata[0:31],
              scan_out[0:15]
=====  =====  ============================================  =====  ====================  ==============

The north pins lie above the lanes band, each on an M5 track, and their
pitch varies by one track. They are spread over x = 64.770 to 108.116 um,
the lanes band of release 1.2's floorplan, so that a new synthesis, which
moves the band by a fraction of a track, leaves every pin in its place. Their centres are at y = 206.778 um in the base
and at y = 196.248 um in the strip revision, 10.53 um lower, with the
same x. Every other pin has the same place in both revisions. The south pins stand around clk_core, which
is at x = 206.796 um, the middle of the edge.

The exact place of each pin is in handoff/bsdet/bsdet_pins.csv and
handoff/bsdet_strip/bsdet_pins.csv, which
scripts/pin_order.py writes from the routed DEF. It has the columns pin,
direction, edge, layer, x and y (the pin centre in um) and lists the 418
signal pins edge by edge in the order of the table. The supply pins are in
the LEF.

Supply and the chip grid
------------------------

The supply pins are the vertical M7 straps of the block, 0.544 um wide on
a 10.8 um pitch, which run the height of the core from y = 2.151 to
204.669 um in the base, and from y = 2.151 um to the die's north edge
(196.29 um) in the strip revision. Below them the block has its own grid (M1 and M2 rails, M5
and M6 straps), which also supplies every macro.

=====  ==================  ==================
net    strap centre x      straps
=====  ==================  ==================
VDD    9.56 + 10.8 k um    38 (k = 0 to 37)
VSS    4.16 + 10.8 k um    38 (k = 0 to 37)
=====  ==================  ==================

The chip grid takes M8 and M9. Its M8 straps run east to west over the
block, 1.6 um wide, one VDD and one VSS strap every 21.6 um. In block
coordinates they are centred at:

=====  ==================  ==========================  ==========================
net    strap centre y      over ``bsdet``              over ``bsdet_strip``
=====  ==================  ==========================  ==========================
VDD    12.96 + 21.6 k um   9 (k = 0 to 8)              9 (k = 0 to 8)
VSS    23.76 + 21.6 k um   9 (k = 0 to 8)              9 (k = 0 to 8, the last
                                                       over the top 0.53 um of
                                                       the die)
=====  ==================  ==========================  ==========================

Beside each of these straps an edge strap of the same net runs 2.7 um to
the east, over the 23.2 um next to the core's south edge and over the
23.2 um below its north edge (up to the last M6 strap of its net). The
abstract carries them as further M7 shapes of the supply pins: 112 on VDD
and 114 on VSS in each revision. In the strip revision the north edge
straps stand 10.53 um lower than in the base, with the edge.

Place the block so that the chip's M8 straps fall at these offsets, and
join each M8 strap with a V7 via array to every M7 strap of the same net
that it crosses, edge straps included. That gives 416 crossings on VDD
and 418 on VSS in either revision. Over the strip revision the VSS strap
at y = 196.56 um straddles the die's north edge, and its crossings with
the block's M7 straps lie in the die's top 0.53 um (y = 195.76 to 196.29
um): put the V7 arrays there if you can. Since release 1.2 the strip's
drop stays within its limit without them. The abstract leaves V7, M8 and
M9 free over the whole block.

The static drop limit of the block is 2% of the supply on each rail, as
the specification sets it. It counts from those crossings down to the
cells and macros, and the drop analysis of the block is fed at those
crossings and nowhere else (signoff/bsdet.feed.toml and
signoff/bsdet_strip.feed.toml, which scripts/feed_points.py writes). The drop in the chip grid, from
the bumps down to the crossings, adds to it and belongs to the chip
budget.

In the drop analysis the cells draw the power that sign-off computes for
the workload run of the bench, and each macro draws a fixed power:

==================  =====  ==========  =======
macro               count  each        total
==================  =====  ==========  =======
fakeram7_64x256     16     2.0 mW      32 mW
fakeram7_256x256    3      5.0 mW      15 mW
fakeregfile_128x64  2      1.0 mW      2 mW
==================  =====  ==========  =======

In sign-off run 5 (layout run 12) the base drew 232.1 mW at the typical
corner on the workload, and the static drop from the crossings was 1.46%
on VDD and 1.91% on VSS, the worst VSS node in the lanes band beside
column B below the lowest VSS strap. In strip sign-off run 3 (strip
layout run 9) the strip revision drew 232.1 mW, and the drop was 1.54% on
VDD and 1.82% on VSS, the worst VSS node at the south edge near x = 275
um. Plan the chip grid for that current, about 0.33 A on each rail at
0.7 V.

Spare cells
-----------

Both revisions carry 160 islands of spare cells for fixes in metal alone
(specification, "Spare cells"). Each island holds two NAND2x1, two
NOR2x1, two INVx2, an AO22x1, an XOR2x1 and an SDFHx1 in LVT, a NAND2x1,
a NOR2x1 and an INVx2 in SLVT, and an RVT TIELOx1 that holds every input
of the island low. Their outputs are open. The instances are named
``spare_<island>_<kind>_<n>`` and the ties ``spare_<island>_tie``;
build/checks/spare_islands.tsv (``make spare-check``) lists each island's
place and cells. Every register and every macro signal pin has a spare of
each kind within 30 um.

The spare flops are on the clock of most registers around them (147 on
clk_core, 12 on clk_stream and 1 on clk_reg in the base), balanced with
their tree, and on no scan chain. To use one, take its D, SI and SE off
the island's tie, and join SI, SE and QN to the nearest chain if the
flop must be scanned. A gate put into a path costs 60 to 80 ps at SS
over 30 um of wire (the kit's tables), so use a spare in a path only
where the sign-off's setup slack allows it.

Clocks
------

The three clock pins stand together near the middle of the south edge.
Each clock has one tree, driven from its pin as a trunk to the centre of
the block. The clock pins of the SRAMs hang on the register tree of their
clock, not on a tree of their own. The 19 single-clock banks and the read
sides of the two FIFO macros are on clk_core, and the write sides of the
FIFO macros on clk_stream. They count in the insertion delay and skew
below, and the specification limits the core tree to 380 ps of insertion
and 60 ps of skew, macros included.

The table gives the trees of both revisions as the clock check
(flow/clock_arrivals.tcl and scripts/check_clock.py, on the extracted
routed design) measured them, with a BUFx2 driving each clock pin as the
constraints assume. Insertion is the latest arrival at any sink, with the
late derate, skew is the spread of those arrivals, and the mean is that
of the registers, which the port budgets count from. Balance the chip's
clocks to the mean of the revision that you place.

==========  ======  ==========================  ==========================  =================
clock       corner  ``bsdet``: insertion,       ``bsdet_strip``:            sinks
                    skew, mean                  insertion, skew, mean
==========  ======  ==========================  ==========================  =================
clk_core    SS      316.7, 38.9, 292.5 ps       310.0, 47.5, 282.7 ps       22,981 registers
                                                                            (147 spare
                                                                            flops), 21 SRAM
                                                                            clock pins
clk_core    FF      206.9, 22.6, 193.2 ps       201.0, 26.9, 186.5 ps
clk_stream  SS      239.7, 8.7, 235.8 ps        310.4, 37.4, 294.6 ps       1,769 registers
                                                                            (12 spare flops),
                                                                            2 SRAM clock pins
clk_stream  FF      157.6, 8.8, 153.8 ps        211.5, 31.0, 201.4 ps
clk_reg     SS      114.5, 9.8, 107.8 ps        157.9, 12.5, 156.7 ps       77 registers
                                                                            (1 spare flop)
clk_reg     FF      77.4, 9.8, 70.8 ps          101.4, 4.2, 100.5 ps
==========  ======  ==========================  ==========================  =================

The core tree's upper levels are laid out from the floorplan: a root
buffer at the pin, a trunk north to just south of TDQ, and one line for
each band across the macro columns on M5 to M7 (specification, "Clock,
scan and threshold voltages"). In the base four registers on port paths
(u_detout.alloc_ok, u_detout.used[2] and [3], u_loader.load_ready) take
useful skew of 20 to 23 ps over the mean, within the 5% that the port
budgets allow. The port budgets still count from the mean.

The Liberty models carry each tree as a min and a max clock-tree-path arc
on its clock pin, for the earliest and the latest sink, without a driver
and without derates. In the models of handoff/, at an input transition of
20 ps, they read, in ps:

===============  ==========  ===============  ===============  ===============
revision         clock       SS               TT               FF
===============  ==========  ===============  ===============  ===============
``bsdet``        clk_core    247.2 to 294.2   194.8 to 228.5   165.8 to 194.3
                 clk_stream  202.9 to 218.2   158.4 to 171.6   134.0 to 146.2
                 clk_reg     86.1 to 98.4     68.3 to 79.8     58.6 to 69.5
``bsdet_strip``  clk_core    233.5 to 287.8   186.1 to 222.3   158.1 to 188.6
                 clk_stream  247.9 to 278.5   194.9 to 223.5   166.4 to 194.5
                 clk_reg     111.9 to 127.2   91.5 to 101.0    80.7 to 87.1
===============  ==========  ===============  ===============  ===============

Each clock pin loads the clock tree of the chip with 2.7 to 3.4 fF,
depending on the corner.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the
registers of the block, not from the clock pin, because the chip balances
the clocks of the neighbouring blocks to that mean. A budget is the part
of the period that lies outside the block. For an input it is the time
from the launching edge at the neighbour to the pin, and for an output the
time from the pin to the capturing edge at the neighbour. The minimum
delays are 0 ps, and the block asks for no hold margin from you as long as
your flops are clocked at that mean.

==============================  ===========================  ========  ========
ports                           clock and period             inputs    outputs
==============================  ===========================  ========  ========
beam_*                          clk_stream, 1017.2 ps        400 ps    400 ps
load_*                          clk_core, 677.9 ps           305 ps    305 ps
det_*                           clk_core, 677.9 ps           340 ps    340 ps
reg_*                           clk_reg, 5000 ps             2000 ps   2000 ps
scan ports, functional mode     the clock of each chain      40%       40%
every port, shift mode          5000 ps on every clock pin   2000 ps   2000 ps
==============================  ===========================  ========  ========

The budgets assume a BUFx2_ASAP7_75t_L driving every input and 10 fF on
every output, a clock uncertainty of 20 ps for setup and 8 ps for hold,
and 5% on-chip variation (10% on the SRAMs, whose views are typical only).
In the SDC views each budget names its reference register, the one whose
clock arrives nearest the mean in the routed layout. They differ between
the revisions, since each has its own trees:

==========  ========================================================  ===================================================
clock       ``bsdet``                                                 ``bsdet_strip``
==========  ========================================================  ===================================================
clk_core    u_mac_array.g_lane[0].u_lane.ring_im[7][13]$_DFF_P_/CLK   u_search.held[4][108]$_DFF_P_/CLK
clk_stream  u_ingest.u_pack.out_beams[209]$_DFFE_PP_/CLK              u_ingest.u_port.beat_beams[6]$_DFFE_PP_/CLK
clk_reg     u_regs.u_port.reg_rdata[31]$_DFFE_PP_/CLK                 u_regs.u_port.reg_ack$_SDFFE_PP0P_/CLK
==========  ========================================================  ===================================================

Time the chip side of each port from the same mean arrival, which the
clock table above gives for each revision.

The Liberty models give the same boundary as setup and hold arcs against
the clock pin, and the insertion delay of the block appears in them. At
SS, for instance, load_data[0] of the base has a setup time of about
-50 ps and a hold time of about 160 ps at the pin, at a 20 ps input edge.

Resets
------

The three reset pins are asynchronous and active low, one for each clock
domain, and each can be asserted and released alone, in any order. At
power-up, hold all three low together for at least 8 stream cycles with
the clocks running, because the stream side's packet framing starts
afresh only under a stream reset that the core's reset overlaps. A
pulse of 0.5 ns or more resets its domain. The clock of the domain must
run, because the domain enters reset on the fourth rising edge after the
pin falls and leaves it after the fifth rising edge after the pin rises.
No transfer takes place before the sixth. Section "Resets" of
"Beamspace detector slice: interface" gives what each reset does at the
ports.

The block bounds the path from each reset pin to the capture stages of its
synchronizer at one core period (677.9 ps, ignoring clock latency) and
leaves removal unchecked, since the release may fall anywhere in the
cycle. Time the reset nets of the chip the same way. The Liberty models
put setup and hold arcs on the reset pins, because the model writer leaves
out exceptions that end at the capture stages. Replace those two checks at
the chip by the bound above.

Scan
----

In shift mode every clock pin carries the 200 MHz scan clock and scan_en
is 1. Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 13 are on
clk_core, chain 14 is on clk_stream and chain 15 on clk_reg. Placement
stitches the chains, and their lengths change with each layout of the
base. In layout run 13, as in layout runs 9 and 12, chains 0 to 13 hold
1,630 or 1,631 flops, chain 14 holds 1,752 and chain 15 holds 71, and the
strip revision keeps these chains as they are. The 160 spare flops are on
no chain. The ASAP7 scan flop has only an inverted
output, and a chain can invert. build/layout/scan_chains.txt lists the
order and polarity of each chain.

Views
-----

``make views`` writes the hand-off views of the routed design into
build/views/, after ``make gds``. With ``REVISION=bsdet_strip`` it writes
those of the strip revision into build/bsdet_strip/views/, from its own
routed design in build/bsdet_strip/layout/. On three threads it took 70 to
90 s for each revision, and it takes 20 s when the views are current.
``VIEWS_THREADS`` sets the thread count. The tool that writes each view is
named in the document "Tool layer", section "Hand-off views".

=================================  ============================================================
file                               content
=================================  ============================================================
bsdet.gds                          the routed layout, a copy of the layout's bsdet.gds, in
                                   which the SRAMs are empty cells, since the kit ships no
                                   layout for them
bsdet.lef                          abstract with the size of the revision's die, the 418
                                   signal pins, VDD and VSS as their 38 M7 straps each, and
                                   obstructions over the whole die on M1 to M7
bsdet_ss.lib, _tt.lib, _ff.lib     timing models of the functional mode at SS (0.63 V, 100 C),
                                   TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
bsdet.v                            netlist of the routed design, without fill, tap and decap
                                   cells
bsdet_ss.spef, _tt.spef, _ff.spef  parasitics of every routed net
bsdet_func.sdc, bsdet_shift.sdc    constraints of each mode on the routed design, with no
                                   file sourced
bsdet_pins.csv                     the signal pins by edge, from the DEF
=================================  ============================================================

The LEF, the models and the SDC files begin with a comment line that names
the revision and the flow script that wrote them.

The model and SPEF of each corner come from a session of their own, since
a session with several corners loaded gave the fast model the slow
clock-to-output, which hides hold misses at the chip. The models are
written from the functional constraints without their set_driving_cell
line, so that no arc carries a port driver that your own driver then adds
again. Note these limits:

- The SRAM views are typical at every corner, and any arc through an SRAM
  is an estimate.
- The kit has one extraction model. The three SPEF files hold the same
  wire parasitics, and the corners differ only in the cells.
- The models cover the functional mode. Time scan shift at the chip from
  the netlist, the SPEF and bsdet_shift.sdc.
- The GDS holds the SRAMs as empty cells. Its DRC ran on a sample of the
  die's windows in each sign-off (177 a draw), and LVS traced metal and
  vias only, with the macros as black boxes, so merge the SRAM layouts and
  run full-chip DRC and LVS at the chip.
- scan_en, held at 0 in the functional mode, and the 24 reg_wdata bits
  that no register implements have no arcs.
- The setup and hold arcs already include the block's on-chip variation
  (5% on the cells and 10% on the SRAMs), and the clock-to-output arcs do
  not. Derate the model's delay arcs as you derate your own cells, and set
  no check derate on it.

``make views`` ends with scripts/check_views.py, which fails on a missing
or empty view and holds each view to the revision's own routed DEF and
netlist:

- the GDS and the netlist equal the layout's
- the size, pins, pin places, supply straps and obstructions of the LEF
  match the DEF
- each model has the ports, clock pins, supply pins and corner of the
  design, and its output delays rise from FF to SS
- each SPEF has a net for every netlist net on two pins or more
- each SDC has the three clocks and the scan_en case of its mode
- the pin order equals the one in the DEF

It does not judge the timing figures of the models, which
``make liberty-check`` compares with flat timing (below), the parasitic
values or the contents of the GDS. The same target then runs the check on
tests/cases/bad_views, which holds an abstract of the outline at commit
0408ef7 with three pins, an empty FF model and a netlist of three ports,
and requires it to fail. It was seen to fail there, for the base with,
among others::

   FAIL bsdet_ff.lib not empty
   FAIL bsdet.lef size 413.100 x 206.550 um, DEF die 413.640 x 206.820 um
   FAIL bsdet.v equals build/layout/final.v

and, for the strip revision::

   FAIL bsdet.lef size 413.100 x 206.550 um, DEF die 413.640 x 196.290 um
   FAIL bsdet.v equals build/bsdet_strip/layout/final.v

Hand-off folders
----------------

handoff/bsdet/ and handoff/bsdet_strip/ hold the committed copies of the
views that you need to place and time the block: the LEF abstract, the
three Liberty models, the pin order and the SDC of both modes. The README
in each folder names the generator of every file and the commit whose
``make views`` built them. The GDS, the netlist and the SPEF are not
committed, so take them from the views folder of a build.

``make handoff`` runs ``make views``, copies the seven files into the
folder of the revision that ``REVISION`` names, writes its README and then
requires every copy to equal its built view and to name its generator on
its first line. ``make handoff-check`` does that comparison alone, and then
runs it on a copy with the stale pin order of tests/cases/bad_handoff,
which must fail. On layout run 13 it failed with::

   FAIL bsdet_pins.csv equals build/views/bsdet_pins.csv

Two builds of the views from one layout gave the same bytes in every file.

Timing models against flat timing
---------------------------------

``make liberty-check`` times each model at SS and FF against the routed
design that it was written from, for the revision that ``REVISION`` names.
flow/port_timing.tcl runs once on the routed design with the SPEF of the
corner and once on the model, which sits alone under a top with the same
ports, and each session has one corner loaded. Both read the functional
constraints with their derates, but without port drivers, port delays and
clock uncertainty, which you add at the chip. scripts/compare_port_timing.py
then compares the two sides.

For every data input and every clock that captures it, the check takes the
input's setup and hold figure against the clock pin, for a rising and a
falling input. For every output and the clock that launches it, it takes
the late and the early clock-to-output delay, for a rising and a falling
output. Each figure is taken twice: with 20 ps on every input and clock pin
and the 10 fF of the constraints on every output, and with 80 ps and
40 fF. The reset pins are timed without their bound of section "Resets",
as the models carry them.

The check fails on a figure that only one side has and on a difference of
more than 5 ps. That is a quarter of the 20 ps setup uncertainty and less
than the 8 ps hold uncertainty of the specification, so a model within it
leaves you most of that allowance. Every figure of both sides and their
difference are in build/checks/liberty_ss.tsv and liberty_ff.tsv (under
build/bsdet_strip/checks/ for the strip revision).

The base passed on layout run 13 (the flow of commit ea116a1), in the
run of ``make signoff`` of 2026-12-23 that led to sign-off run 6. Each
corner compared 1,082 setup and 1,082 hold figures on 272 inputs and 472
figures of each output kind on 118 outputs. The largest differences,
model less flat, were:

======  ===============  ==========================  ==========================
corner  figure           largest difference          at
======  ===============  ==========================  ==========================
SS      setup            -2.21 ps                    scan_in[3] rise, 80 ps
SS      hold             +0.01 ps                    load_data[10] rise, 20 ps
SS      late output      +0.51 ps                    scan_out[14] rise, 80 ps
SS      early output     -0.51 ps                    scan_out[14] rise, 20 ps
FF      setup            -2.24 ps                    scan_in[3] rise, 80 ps
FF      hold             +0.01 ps                    load_data[4] fall, 20 ps
FF      late output      +0.47 ps                    scan_out[1] rise, 80 ps
FF      early output     -0.25 ps                    det_tdata[63] rise, 20 ps
======  ===============  ==========================  ==========================

A first build of layout run 13 failed the check by 0.47 ps on scan_in[2],
whose pin stands under column C and whose wire climbed over the column
(run record "Layout run 13: spare islands, a trunk laid out from the
floorplan, M7 edge straps"). The nets of the pins under a macro column
are now held in the core margin.

The model's setup figures are optimistic by up to 2.3 ps on the scan
inputs at either corner, and every hold figure agrees within 0.01 ps.

The strip revision passed on strip layout run 10 (the same flow), in the
run that led to strip sign-off run 4, with the same counts of figures:

======  ===============  ==========================  ==========================
corner  figure           largest difference          at
======  ===============  ==========================  ==========================
SS      setup            -1.76 ps                    scan_in[5] rise, 80 ps
SS      hold             -0.01 ps                    scan_in[4] fall, 20 ps
SS      late output      +1.24 ps                    scan_out[14] rise, 80 ps
SS      early output     -0.92 ps                    scan_out[14] fall, 20 ps
FF      setup            -1.79 ps                    scan_in[5] fall, 80 ps
FF      hold             +0.01 ps                    beam_tdata[11] fall, 20 ps
FF      late output      +0.58 ps                    scan_out[14] fall, 80 ps
FF      early output     -0.35 ps                    reg_rdata[1] fall, 20 ps
======  ===============  ==========================  ==========================

The setup difference grows with the input edge and follows the wire
between a pin and its first buffer. An earlier strip layout (run 2) left
the base's port buffers where global placement pulled them, up to 18 fF of
wire from their pins, and failed the check by 0.35 ps on reg_write and
beam_tdata[80]. Strip layout run 4 puts each port buffer beside its pin.
Allow up to 5 ps more setup than the models give on the scan and register
inputs when you drive them with slow edges.

tests/cases/bad_liberty/shift_arc.py writes a copy of the SS model in
which the setup arc of load_data[0] is 10 ps later, and the check on it
must fail. On layout run 13 it failed with::

   FAIL load_data[0] setup rise on clk_core at 20 ps, 10 fF: model -43.76 ps, flat -53.73 ps, difference +9.97 ps

The check does not compare the TT models, the clock tree, pulse width and
period arcs of the clock pins, or the shift mode.

Strip revision
--------------

The strip revision ``bsdet_strip`` gives a band of 10.53 um along the north
edge (39 rows, at least one twentieth of the base height) to the channel
estimator, and both revisions ship. The base keeps the die of 413.64 x
206.82 um, and the strip revision's die is 413.64 x 196.29 um. Its west,
east and south pins keep their exact places, and its north pins move
south with the edge by 10.53 um with the same x, order and spacing
(make pins-check compares the two DEFs pin by pin). The west and east
pins end at y = 190.584 um at the highest, 5.7 um below the strip's north
corner. Every macro stands where the base has it. Its M7 straps end at
its own core top, and only the M8 straps below that top cross them.

The strip revision is handed over with the same views, built the same way
from its own routed design (``make views REVISION=bsdet_strip``), in
handoff/bsdet_strip/. Its LEF has the shorter outline, and its pin order
lists the north pins 10.53 um lower and every other pin where the base has
it. Its netlist is the base's, with other clock tree, hold and repair
buffers and sizes, and its sign-off compares its logic and pin order with
the base's routed DEF.

Changes in releases 1.3 and 1.4
-------------------------------

Release 1.3 changes three behaviours of the register map against release
1.2. The ports, the other registers and the data path are unchanged.

==============  ==================================  ==================================
register        release 1.2                         release 1.3
==============  ==================================  ==================================
SEARCH          reset value 0x00000028 (tenure 2,   reset value 0x00000038 (tenure 3,
                flip limit 8)                       flip limit 8)
FIFO_PEAK       any write clears it                 a write with bit 0 at 1 clears it,
                                                    and one with bit 0 at 0 has no
                                                    effect
STATUS[3]       reads 0                             DROP_SEEN, set after a slot is
                                                    dropped at its start and cleared by
                                                    a write with bit 3 at 1 or a core
                                                    reset
==============  ==================================  ==================================

Software that cleared FIFO_PEAK by writing 0 must write 1 instead, because
a write of 0 no longer clears it. Software that relies on a tenure of 2
must write SEARCH after each core reset. You can poll STATUS for DROP_SEEN
instead of comparing DROPPED between reads. Section "Register port" of
"Beamspace detector slice: interface" gives the exact behaviour.

Release 1.4 keeps the ports, the register map and the data path of
release 1.3, and changes what follows a reset of one domain or an early
slot end ("Beamspace detector slice: interface", "Resets"):

- After a core reset, a load sent for a slot whose first beat came before
  the reset is discarded (``BAD_LOADS``), and the next header is taken.
  Send the loads again from the oldest slot that may not have started.
- After a stream reset in mid-packet, the rest of the packet, up to its
  beam_tlast, is dropped, so the front end finishes the packet it was
  sending.
- A register access that the core performed before a core reset completes
  with the word read before it.

Both revisions of release 1.4 are new layouts from synthesis, with the
floorplan, pins, clock trunk and supply grid of release 1.3. Their scan
chains are stitched anew, so scan patterns must be regenerated from the
hand-off netlist of release 1.4, and the hand-off views are rebuilt from
the new layouts.
