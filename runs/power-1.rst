Power grid 1: the drop at the chip's feed points
================================================

Sign-off run 1 (commit 934a96b) read 2.41% of static drop on VDD against
the specification's 2%, with the grid fed over every M7 strap. The worst
pins were a row of clock buffers just above the stacks of columns B and
C::

   FAIL  ir  fail drop/VDD: 2.4069 % (at most 2), 16.8 mV at clkbuf_5_3__f_clk_core (119.718, 182.79)

The drop was then taken again on that run's routed database with the
sign-off's own analysis script and the chip's feed points in place of the
M7 pins: the crossings of horizontal M8 straps, 1.6 um wide, with the
block's M7 straps of the same net. Only the feed points and the grid
were changed between the rows below, and the instance powers are those
of sign-off run 1's workload.

Cause
-----

The sparse M6 grid over columns B and C had a 2 um halo, so the core
grid's M5 straps began at y = 182.772 um, just below the rail of the
first row above the stacks at y = 182.79 um. That rail got one via stack
in 80 um where other rows got 14, and the clock buffers on it drew their
current along the M1 and M2 rails. The analysis counts::

   rail y (um)   M2-M3 vias between x = 100 and 180 um
   182.25        1
   182.79        1
   183.33        14

With the hot spot gone, the two 128x64 register files of the ingest FIFO
became the worst pins. The analysis puts a macro's current into one node
of its M4 pins, and their pins are 0.096 um wide with V4 cuts of 11.8
ohm, so the M5 strap density over them sets their drop.

Fix and figures
---------------

=============================================  ==============  ===========
grid and feed                                  worst VDD drop  worst pin
=============================================  ==============  ===========
run 1 grid, fed over every M7 strap            2.41%           clock buffer, north of column B
run 1 grid, M8 straps every 10.8 um            2.44%           same
run 1 grid, M8 straps every 21.6 um            2.54%           same
run 1 grid, M8 straps every 43.2 um            4.15%           same
core grid up to the banks, M8 every 21.6 um    2.11%           register file u_ibuf1
and register file M5 every 1.35 um             1.55%           register file u_ibuf1
and register file M6 every 2.7 um              1.49%           rebuffer cell near (182, 7)
=============================================  ==============  ===========

The last grid went into flow/pdn.tcl: the sparse grid over columns B and
C has no halo, and the register files get M5 straps at 1.35 um and M6
straps at 2.7 um. The chip grid of the integration notes (one M8 strap
of each net every 21.6 um) is the feed from now on, written into the
sign-off configuration by scripts/feed_points.py. VSS was not analysed in
these experiments, and the figures rest on typical-only SRAM views and
on run 1's placement, so the routed design's own sign-off run gives the
figure that counts.
