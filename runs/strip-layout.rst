Strip layout runs 1 to 6: the strip revision from the base's routed design
==========================================================================

The strip revision is built by ``make strip`` from the base's routed
design of layout run 9: the base's netlist less its 810 clock tree buffers
and 8,659 hold buffers, the base's pins with the 131 north pins 10.53 um
lower, the base's scan chains, and a die of 413.64 x 196.29 um. Every run
below used 8 threads and the layout scripts named in its row, and took
five to seven minutes to GDS.

Run 1: re-centred columns
-------------------------

The first floorplan shared the width by the unit areas of the routed
netlist and centred the middle columns in the shorter core. Column C then
stood 0.2 um west of its base place, against the same power grid, and
detailed routing left 81 violations, almost all on M6 at the east pin edge
of column C (x = 179 to 181 um, y = 90 to 120 um)::

   route: 81 violations left by the router
      46 violation type: Short
      16 violation type: Lef58EolKeepOut

The base routes clean with the same netlist and pins. Three changes, each
run to detailed routing on 4 or 6 threads, did not clear it: a tracker
band of 20 um taken from the Gram pin channel (73 violations), TDQ at the
top of its column (88) and TDQ at the bottom (147). The cause is the
bank's pin edge against the grid, not the band or TDQ.

Run 2: the base's macro places
------------------------------

From run 2 on, the strip shares the width by the base's unit areas (its
floorplan report) and puts every bank at the base's place, read from the
base's routed DEF. Every column fits the shorter core, with 13.41 um above
columns A to C. Detailed routing then left no violation, and the flow's
extracted setup was +2.7 ps at SS.

The model check of the hand-off views then failed on this layout by 0.35
ps: the models read setup 5.35 ps earlier than flat timing on reg_write
and beam_tdata[80] at an 80 ps input edge, against a limit of 5 ps,
because global placement had pulled the base's port buffers towards their
loads and left 16 to 18 fF of wire between pin and buffer.

Runs 3 and 4: port buffers at the pins
--------------------------------------

Run 3 took the base's 391 port buffers out and buffered the ports again,
as the base's placement does. The new buffers were smaller, and the
output stage's path from det_tready missed setup by 4.2 ps at SS. Run 4
keeps the base's port buffers and puts each beside its pin before
legalization (layout scripts of d701b1b). It routes with no violation,
and the model check passes (largest setup difference 4.53 ps, at
scan_in[1]).

============================  ==========  ==========  ==========  ==========
figure                        run 1       run 2       run 3       run 4
============================  ==========  ==========  ==========  ==========
overflow at detailed routing  18          9           5           26
router violations             81          0           0           0
SS setup, extracted           (stopped)   +2.7 ps     -4.2 ps     +1.2 ps
FF hold, extracted            (stopped)   +10.1 ps    +10.1 ps    +10.2 ps
SLVT after routing            10.3%       11.5%       19.8%       19.8%
cells after routing           111,872     112,101     113,217     113,635
============================  ==========  ==========  ==========  ==========

SLVT share by stage in run 4 (limit 28%), from the stage logs::

   place: 103629 cells, 9005 SLVT (8.7%)
   cts: 108762 cells, 9005 SLVT (8.3%)
   global route: 113621 cells, 22455 SLVT (19.8%)
   route repair: 113635 cells, 22455 SLVT (19.8%)

The utilization is 64.80% at the floorplan and 66% after routing.
Placement puts the output stage's 2,074 registers between x = 302.8 and
410.0 um, with their mean 35.9 um from the east edge (35.1 um in the
base). 2,008 nets cross columns B and C.

The DEF comparison of run 4 against layout run 9 (make pins-check) passed
on every pin, and failed as required on its bad input::

   PASS load_data[0] north moved down by 10530 to ( 64956 196248 ), otherwise identical
   PASS clk_core south identical at ( 206796 42 )
   PASS VDD supply 38 straps on M7 with the same x, width and bottom, tops down by 10530
   west: 105 pins, 105 identical, same order
   north: 131 pins, 131 moved by the band, same order
   east: 68 pins, 68 identical, same order
   south: 114 pins, 114 identical, same order
   supply: 2 pins, 76 straps, 76 kept
   PINS PASS

The project's other checks passed on run 4 with REVISION=bsdet_strip: the
equivalence proof against the RTL (EQUIVALENT, 25 s), the floorplan,
scan, flow and SLVT checks, the reset run on the routed netlist, the
feed points and the clock check::

   PASS ss insertion delay 347.5 ps, limit 380 ps
   PASS ss skew 53.0 ps, limit 60 ps
   PASS ff insertion delay 216.6 ps, limit 380 ps
   PASS ff skew 39.0 ps, limit 60 ps

Run 4 is the layout that strip sign-off run 1 judged. Its global-route
overflow at detailed routing is 26 tracks, on M6 at the pin edges of
columns B, C and G3 as in the base, so R5-3 of the design review stays
open here too. Its setup margin in the flow's own extraction is thin.

The picture is run 4, routed, drawn over the base's height so that the
ceded band shows as the empty strip along the north edge
(runs/strip-routed.png).

Runs 5 and 6: the drop above columns B and C
--------------------------------------------

Strip sign-off run 1 found 2.13% of VSS drop in the channel above columns
B and C (runs/strip-signoff-1.rst). Run 5 held that channel to 40%
density in global placement, which took its cells from 3,173 to 1,329 and
left 6 tracks of global-route overflow, the fewest of any strip run. But
its clock tree missed the skew limit at SS::

   PASS ss insertion delay 379.0 ps, limit 380 ps
   FAIL ss skew 65.9 ps, limit 60 ps

and the models read setup up to 5.92 ps early on three scan inputs under
column C, so the change was taken back. Run 6 (layout scripts of c674746)
is run 4 again, with the M7 supply straps run on through the core margin
to the die's north edge in the finish stage, where the chip's M8 VSS strap
at y = 196.56 um overlaps the die. Its DEF differs from run 4 only in the
76 supply straps and pins, its models pass the model check (4.53 ps), and
the DEF comparison still passes::

   PASS VSS supply 38 straps on M7 with the same x, width and bottom, tops down by 8379
   PINS PASS

A fresh clone of 0b28150 rebuilt run 6 and layout run 9 with identical
DEFs and netlists. Strip sign-off run 2 judges run 6.
