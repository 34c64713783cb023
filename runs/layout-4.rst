Layout run 4: the crossing of columns B and C
=============================================

Runs 1 to 3 left most of the overflow along the west edge of B and the
east edge of C. About 2,000 nets cross the two columns, and over the
macros they have only M6, which the global router offers as about 2,000
tracks. The band above the stacks, about 33 um high, offers M2, M4 and M6
as well, but it also holds lane cells. This run kept that band free of
cells with a soft placement blockage (a partial one made the legalizer
count its taps as out of their rows) and compared it with the grid of run
3 over three placement seeds each, on the netlist of run 1.

=================================  ==========  ==========  ==========
grid of run 3, after global route  seed 1      seed 2      seed 3
=================================  ==========  ==========  ==========
overflow (tracks)                  2,748       1,389       1,170
WNS                                -469 ps     -220 ps     -229 ps
TNS                                -150.1 ns   -62.6 ns    -109.9 ns
Gram read stage, worst slack       -124.0 ps   +14.4 ps    -64.7 ps
=================================  ==========  ==========  ==========

=================================  ==========  ==========  ==========
with the band above B and C free   seed 1      seed 2      seed 3
=================================  ==========  ==========  ==========
overflow (tracks)                  2,318       2,023       6,036
WNS                                -350 ps     -518 ps     -605 ps
TNS                                -190.5 ns   -167.7 ns   -230.4 ns
Gram read stage, worst slack       -80.3 ps    -36.6 ps    -78.5 ps
=================================  ==========  ==========  ==========

The free band raised the crowding at C's east edge in every draw (885 to
2,054 crowded cells in the 20 um beside it, against 258 to 759) and made
WNS worse in two draws of three, so the blockage was dropped. Placement with the routability option
as well as timing gave the same placements as without it, draw for draw,
so that option was dropped too.

The draws of one floorplan differ by more than a factor of two in overflow
and by 250 ps in WNS. The netlist misses the clock by 342 ps in synthesis,
and the timing-driven placer weights its nets by those misses, so small
changes move whole units. The flow stays at seed 1, which is the worst of
the three here, and a change of floorplan or grid needs several draws
before it can be judged. Seed 1 of the grid of run 3 is the placement in
``runs/layout.png``.

The slacks are estimates with ideal clocks. Nothing was routed in detail,
so whether the detailed router clears 1,200 to 2,700 tracks of overflow
on M6 is open.
