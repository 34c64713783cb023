Clock drift 1: the strip's bands after routing
==============================================

The core clock (clk_core) starts at a root buffer at its pin, runs north
to a branch point just south of TDQ, and from there takes one line to
each of the five bands, with repeaters at most 70 um apart and a band
buffer at the band's edge. The tree builder builds each band's leaf tree
and balances the bands. In release 1.2 (commit 118db07) the clock check
of strip layout run 10 read 47.5 ps of skew at SS (aim 45 ps, limit 60
ps), with the band means spread from 275.9 ps (lanes) to 290.6 ps
(tracker), where the tree stage had put them within a few ps. The record
of layout run 13 ("The results") left that drift untraced. This record
traces it (design review, R9-2). No layout was rebuilt, and no flow
setting changed.

How it was measured
-------------------

flow/clock_bands.tcl reads one database at SS and FF, set up as the tree
stage set it up (the kit's RC table, clock wire priced on M5, clock
layers M5 to M7, and the trunk's routing hook), and times it on the wires
of the stage that wrote it. It walks the tree from the clk_core pin and
labels every net by the band buffers it serves: trunk, a band's line, or
a band's leaf tree. It writes one line a clock net (wire by layer from
the drawn shapes, vias by cut layer, wire capacitance), one line for each
net on a band's path from the pin to its band buffer (the arrival at the
net's driver and at its load), and one line a sink (early and late rise
arrival at SS and FF), with the clock nets' parasitics as SPEF.
scripts/clock_bands.py sums these by band. For each revision of release
1.2 the session ran on the tree stage's database (placement estimate),
on the global-route stage's database (its global routes), on the routed
database before route repair and on the final database (both extracted),
and on the final database once more with the placement estimate, which
times the final cells on the tree stage's wire model::

   CLOCK_DB=<database> CLOCK_ESTIMATE=placement|global_routing|extraction \
     CLOCK_BANDS=build/clock-drift/<run> CLOCK_TRUNK_HOOK=tools/hooks/clock_trunk.tcl \
     REVISION=bsdet_strip <layout tool, 4 threads> flow/clock_bands.tcl
   python3 scripts/clock_bands.py tree=build/clock-drift/strip-tree ... final=build/clock-drift/strip-final

A session took 8 s on an estimate and 12 s with extraction. The extracted
runs give the clock check's own figures back: 47.5 ps skew and 310.0 ps
insertion in the strip, 38.9 ps and 316.7 ps in the base.

The strip's bands
-----------------

The line of a band is every net between the branch buffer and its band
buffer. The search band's buffer hangs on the branch net, so it has no
line, and in the strip the tree builder put two delay buffers in front of
the tracker's buffer, shared with the ingest line, and three more on the
ingest line. Late arrivals at SS, in ps, strip layout run 10:

=======  =====  ==============  ================  ====  ==================  ======================  ======================  ===========
band     sinks  line cells      routed line (um)  vias  global route (um)   band buffer input       band mean               routed
                (designed,      M5 to M7, below         M5 to M7, below     estimate, global        estimate, final cells,  min, max
                tree builder)                                               route, extracted        extracted
=======  =====  ==============  ================  ====  ==================  ======================  ======================  ===========
ingest   14     2, 5            184.0, 2.7        92    115.2, 94.1         225.4, 273.8, 223.7     292.2, 292.2, 283.7     278.3, 292.3
lanes    4486   1, 0            97.5, 0.1         18    186.9, 39.9         96.3, 151.8, 94.1       283.1, 275.8, 275.9     262.5, 295.8
output   5246   2, 0            132.1, 0.2        26    141.4, 0.0          127.1, 133.2, 121.0     283.4, 290.5, 279.3     268.4, 290.9
search   9385   none            none              none  none                72.5, 71.2, 66.9        283.7, 292.9, 284.8     266.6, 304.2
tracker  3871   0, 2            13.8, 0.2         18    15.3, 0.0           110.5, 109.4, 105.0     286.3, 301.6, 290.6     274.1, 310.0
=======  =====  ==============  ================  ====  ==================  ======================  ======================  ===========

"Final cells" is the final database timed on the tree stage's placement
estimate. The means of the four large bands lie 3.2 ps apart at the tree
stage, 25.8 ps apart with the final cells on the same estimate, and 14.8
ps apart extracted. The skew over all sinks reads 25.2, 59.6 and 47.5 ps.
At FF the four bands' means lie 2.8, 8.6 and 2.6 ps apart, and the skew
reads 29.7, 30.7 and 26.9 ps, so the drift is an SS effect.

The base's bands, layout run 13, the same three figures of the band mean
at SS: ingest 299.5, 299.5, 288.8 ps (94 sinks), lanes 295.9, 295.6,
285.9 ps, output 297.5, 302.3, 293.6 ps, search 296.9, 297.6, 293.6 ps
and tracker 296.3, 310.8, 295.6 ps. They lie 3.6, 15.2 and 9.7 ps apart.

Cause
-----

The drift comes from the clock tree repair of the global-route stage,
which evens the trees out on global routes that the route stage then
throws away. In the strip's global routes the lanes line
(clkband_lanes_repeat1_out, 77.3 um from the repeater at x = 182.7 um to
the band buffer at 106.2 um) ran 226.9 um, 39.9 um of it on M2 to M4,
and the ingest line's first leg ran 125.4 um, 89.5 um of it on M2 to M4.
The lanes band buffer's input came 55.5 ps past its estimate, and the
stage's log warned of slews of 202 and 197 ps on that net. The lines of
scripts/clock_bands.py for the strip (band buffer input + its tree = band
mean, late at SS, ps, then tree cells resized and moved against the tree
stage)::

   run                                    ingest                  lanes                 output                 search                tracker  spread   skew
   tree                    225.4 +  66.8 = 292.2   96.3 + 186.8 = 283.1  127.1 + 156.3 = 283.4   72.5 + 211.2 = 283.7  110.5 + 175.8 = 286.3     9.1   25.2
   global                  273.8 +  65.9 = 339.7  151.8 + 202.6 = 354.4  133.2 + 167.2 = 300.4   71.2 + 238.3 = 309.5  109.4 + 197.8 = 307.3    54.0   86.6
   final                   223.7 +  60.0 = 283.7   94.1 + 181.7 = 275.9  121.0 + 158.3 = 279.3   66.9 + 217.9 = 284.8  105.0 + 185.6 = 290.6    14.8   47.5
   final-placed            225.4 +  66.8 = 292.2   96.3 + 179.6 = 275.8  127.1 + 163.4 = 290.5   72.5 + 220.4 = 292.9  110.5 + 191.1 = 301.6    25.8   59.6
   ...
   global                 ingest 0/0 of 10, ingest+tracker 0/0 of 2, lanes 9/0 of 193, output 61/0 of 228, search 80/0 of 308, tracker 71/0 of 127, trunk 0/0 of 3

The spread column counts the ingest band too. The repair leaves
the trunk's cells alone, so it followed the late lanes band by making the
others slower: it resized 71 of the tracker band's 127 cells, 80 of
search's 308 and 61 of output's 228, all but a few from BUFx12f or
BUFx16f to BUFx8, and 9 of the lanes band's 193. None moved. The stage's
timing repair leaves the clock tree as it stands, so these changes are
the tree repair's. On the placement estimate they alone move tracker by
+15.3 ps, search by +9.2, output by +7.1 and lanes by -7.3. The route
stage then routes every net again. There the lanes line took 97.6 um
(77.5 um on M6 and a 17.9 um jog on M7), and every band buffer's input
came 1.7 to 6.1 ps ahead of its estimate. The resized cells stayed, so
the lanes band arrives early and the tracker band late.

Extraction against the estimate, on the same final cells, then takes 8
to 11 ps off the output, search and tracker bands and nothing off lanes
(+0.1 ps), which undoes part of the spread (25.8 to 14.8 ps). The leaf
nets carry 52% to 67% of their band's tree wire on M2 to M4. The
estimate prices every clock net at 12 to 13 ohm/um and 0.15 fF/um, as if
on the clock layers, so each tree's extracted resistance comes out 38%
to 49% above the estimate's, while its capacitance is 3% to 5% lower (5%
higher for lanes). Why the strip's lanes tree alone does not gain,
where the base's gained 9.7 ps, was not traced.

In the base no line left its layers on the global routes (lanes line 80.4
um), but the same repair changed 35 tracker, 84 search and 138 output
cells on global-route figures, and the means moved from 3.6 to 15.2 ps
apart on the estimate and came back to 9.7 ps extracted. The strip's
line detour makes the same mechanism about twice as large. That the
detour comes from a fuller M6 over columns B and C in the shorter core is
an inference: the strip's stage read M6 at 35.0% against 33.6% in the
base and warned of 145% demand near (177.8, 87.8) um, beside the lanes
repeater.

These were ruled out. Every band buffer and repeater stands within one row (0.81
um) of the same place in both revisions, so the ceded band did not move
one. The routed trunk and line nets lie on M5 to M7 but for 0.1 to 4.2
um of pin access a line, with 10 to 92 vias a line. The extraction
rules' resistance of M5, M6 and M7 (19.0, 11.9 and 12.5 ohm/um) matches
the estimate's layer table (19.3, 11.9 and 12.5 ohm/um) within 2%, and
the estimate priced the lines on M6 (1,067 ohm for the lanes line, 77.1
um at 11.9 ohm/um and two via stacks of 75.2 ohm). The lanes line's
routed jog gives its wire 11.7 ps against 7.7 ps in the base's straight
line, 4 ps, far less than the 15 ps drift.

Fix for a later base-layer revision
-----------------------------------

1. Even the trees out on the routed design, on extracted wires, at the
   start of the route repair stage, instead of on the global routes. The
   global routes of that stage are not kept, so any balance struck on them
   is lost.
2. Before any tree repair on global routes, check that every trunk net's
   global route keeps its length limit (1.2 times its pins' span plus 10
   um, 102.7 um for the lanes line) and its layers, and route it again or
   stop the stage when it does not.
3. Aim the line repeaters at band edges, not at equal steps. The lanes and
   ingest repeaters aimed at x = 156.5 and 146.2 um, inside column C, and
   were legalized 26 and 36 um east, so those legs cross columns B and C
   whole (77.3 and 96.6 um against the 70 um spacing) on M6, the only free
   east-west layer over them. The crossing of B and C (74.5 um of abutting
   macros) can't be shorter, but the ingest line's second repeater belongs
   at the lanes band's east edge, not 22 um inside it.

A per-layer wire setting for the leaf nets in the estimate would bring
the tree stage's figures nearer the extraction, but this run does not show
that it would have avoided the drift, and it was not tried.

What was not measured
---------------------

No layout was rebuilt with any of these fixes, so their effect is not
known. Global routes give only the total of vias, and the estimate gives
no wire length, only the pins' span and its own resistance and
capacitance. The strip's ingest band has 14 sinks, too few for its mean
to count. The sign-off's own skew (42.2 ps in strip sign-off run 4) was
not recomputed, and the effect of the resized trees on hold was not
looked at.
