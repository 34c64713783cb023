Layout run 9: routing room over columns B and C
===============================================

Layout run 8 started detailed routing with 57 tracks of global-route
overflow. This run finds where that overflow lay, changes the placement
for it, and is the base layout that sign-off run 4 judges. The netlist is
the frozen synthesis of 55310dd, the layout scripts are those of e422378,
and the flow ran on 8 threads from the floorplan to GDS in about six
minutes.

Where the overflow lay
----------------------

The congestion report of run 8 put the overflow on M6 at the west edge of
column B (x 110.0 to 110.6 um, y 59 to 99 um), where only M6 runs east to
west and each 0.57 um gcell holds eight tracks, and on M2, M4 and M6 in the
lanes band beside it (x 88 to 108 um)::

   violation type: Horizontal congestion
        comment: capacity:21 usage:25 congestion:4
        bbox = (110.0100, 86.0700) - (110.5800, 86.6400) on Layer -

Placement counts 2,030 nets that cross both columns. Sorted by the y of
their east end, 1,035 of them end between y = 80 and 120 um: the read and
write data of F4 and the read data of TDQ, whose pins stand at those
heights, with the nets of the tracker band's cells beside them. Over the
rest of the height M6 has room. Placement aimed at the routing capacity
itself, so the repair's buffers after global routing found those rows
full.

Placement now aims at 80% of each gcell's capacity (its routability
target), which spreads the cells that feed those rows. Each alternative
was run to global routing on 4 threads from the same grid, and timed with
the flow's own estimate after the repair there:

==========================================  ========  =========  ==========
placement                                   overflow  SS setup   kept
==========================================  ========  =========  ==========
run 8 (routing target 1.0)                  57        -26.3 ps
density 0.50 instead of 0.60                39        -26.7 ps   no
routing target 0.85                         11        -27.9 ps   no
routing target 0.80                         8         +5.4 ps    yes
routing target 0.75                         36        -0.5 ps    no
target 0.80, density 0.55                   11        -24.1 ps   no
target 0.80, pins off macro-covered gcells  29        +4.3 ps    no
target 0.80, TDQ at the top of its column   14        -5.4 ps    no
target 0.80, F4 at the top of column C      (moved the overflow to C's east edge)
==========================================  ========  =========  ==========

The overflow does not fall steadily with the target, so part of each
figure is the placement's own scatter, and no setting reached zero. The
8 tracks left lie where M6 is full over the macros: five at the west edge
of column B (three of them on rows where a sparse M6 strap takes five of
the eight tracks), one at the east edge of C and two at the pin edge of
G3. Detailed routing cleared them with no violation. R5-3 of the design
review stays open at this figure. A later probe with the sparse M6 straps
over B and C narrowed from 0.288 to 0.16 um also left 8 tracks, on the
rows where the core grid's M6 straps meet the banks' edges (2 to 4 free
tracks a gcell there).

Results
-------

The flow's own figures, extracted at the end:

===============================  =============  =============
figure                           run 8          this run
===============================  =============  =============
overflow at detailed routing     57 tracks      8 tracks
SS setup at global route         -26.3 ps       +5.4 ps
SS setup, extracted              +4.4 ps        +14.1 ps
FF hold, extracted               +10.3 ps       +10.1 ps
router violations                0              0
cells after finish               107,908        110,853
utilization after routing        63%            63%
===============================  =============  =============

SLVT share by stage (limit 28%), from the stage logs::

   place: 101138 cells, 9466 SLVT (9.4%)
   cts: 105255 cells, 9466 SLVT (9.0%)
   global route: 110834 cells, 21344 SLVT (19.3%)
   route repair: 110853 cells, 21344 SLVT (19.3%)

The repair after global routing does the closing (SS setup from -151.8 ps
on the global routes to +5.4 ps), and that is where SLVT rises.

Placement puts the output stage's 2,074 registers between x = 302.1 and
410.0 um, with their mean 35.1 um from the east edge.

The project's checks passed on this layout (make layout-checks,
clock-check, equiv)::

   equiv: EQUIVALENT, exit 0, 25 s, 102 outputs and 5333 macro pins compared
   PASS ss insertion delay 344.8 ps, limit 380 ps
   PASS ss skew 37.5 ps, limit 60 ps
   PASS ff insertion delay 214.4 ps, limit 380 ps
   PASS ff skew 24.2 ps, limit 60 ps
