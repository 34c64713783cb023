Strip sign-off run 1: every check but the drop
==============================================

The first whole sign-off of the strip revision ran on strip layout run 4
(layout scripts of d701b1b) by ``signoff run signoff/bsdet_strip.toml -j 6
--record``. It took 44 minutes, and its largest process peaked at 16.0 GB.
Every check passed but one::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       2 of 2 items passed, 311 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  ir           1 of 2 items passed, 1719 s
   SIGNOFF FAIL bsdet_strip (not signed off): 29 passed; failed: ir; not applicable: antenna, levels, faults, record

The frozen check held the strip's logic and pin order to the base's
routed DEF (11,601 cells added, 8,819 removed and 26,257 resized, all
buffers and sizes), equiv proved its netlist equal to the base's and rtl
to the RTL. Setup kept +3.7 ps at SS and hold +9.9 ps at FF, the clock
tree 297 ps of mean latency and 48.6 ps of skew, and power was 235.9 mW.

The drop
--------

VSS dropped 2.13% against the limit of 2%, and VDD 1.46%. The twelve nodes
over the limit lie in one spot, x = 150 to 160 um and y = 182 to 184 um,
at a clock buffer (clkbuf_5_1__f_clk_core) in the channel above columns B
and C, and the whole channel reads 1.4 to 1.8%::

   clkbuf_5_1__f_clk_core, VSS, M1, 156.7620, 183.0600, 0.014943

The strip's top VSS feed row is the chip's M8 strap at y = 174.96 um. The
next one, at 196.56 um, overlaps the strip's die by 0.53 um, but the M7
straps ended at the core's top (194.14 um), so it fed nothing, and the
channel's current ran down 0.544 um M7 straps (0.74 ohm a micron) for up
to 19 um. In the base the strap at 196.56 um lies inside the core and
feeds that channel directly.

Two fixes were tried. Holding the channel to 40% density in placement
(strip layout run 5) took its cells from 3,173 to 1,329, but the clock
check then failed at SS (skew 65.9 ps against 60, insertion 379.0 ps) and
the model check missed its limit on three scan inputs, so that change was
taken back. The kept fix runs the M7 straps on through the core margin to
the die's north edge, where the chip's strap crosses them, which gives the
strip 342 VSS feed points, as many as the base. On the unchanged cells of
run 4 (strip layout run 6, whose DEF differs from run 4 only in the supply
straps), the drop analysis of this run's own script, fed at the new
points, read::

   Worstcase IR drop: 1.22e-02 V
   Percentage drop  : 1.74 %

with the worst node now at the south edge (280.7, 6.5 um). Strip
sign-off run 2 judges that layout.
