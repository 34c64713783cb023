Layout run 2: thinner M6 over column G3
=======================================

Run 1 left a crowded strip along the west edge of G3, where 1,393 nets
from G6 to G8 cross G3 to reach the engine, and M6 is the only horizontal
layer over the macros. The grid already stands its M6 straps four times
further apart over columns B and C. This run tried the same over G3, with
``m6_free_columns`` set to B, C and G3, and placed the netlist of run 1
with seeds 1 and 2 for both grids, since any change of the grid moves the
timing-driven placement.

===================================  =========  =========  =========  =========
after global route                   B, C       B, C       B, C, G3   B, C, G3
                                     seed 1     seed 2     seed 1     seed 2
===================================  =========  =========  =========  =========
overflow (tracks)                    1,244      1,310      1,813      1,207
WNS                                  -271 ps    -324 ps    -350 ps    -280 ps
TNS                                  -83.0 ns   -71.4 ns   -146.1 ns  -46.3 ns
Gram read stage, worst slack         -11.4 ps   -12.3 ps   -46.9 ps   -33.1 ps
crowded cells within 10 um west      198        243        47         200
of G3
===================================  =========  =========  =========  =========

The thinner grid cleared G3's edge with one seed and not with the other,
and the Gram read stage came out worse with both. Its worst paths start
either at u_gram7 and u_gram8 or at the bank select (``u_search.held``),
with either grid, so the crowding at G3 is not what holds the stage back.
The grid keeps the specification's sparse M6 over B and C only.

The slacks are estimates with ideal clocks, as in run 1, and the other
figures moved between seeds by as much as between the grids, so two
seeds can show no gain smaller than that.
