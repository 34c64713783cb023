Layout runs 14 and 15, strip layout runs 11 to 13: release 1.4 from synthesis
============================================================================

Release 1.4 mends six faults of release 1.3's RTL at a reset of one domain
and at an early slot end (commit a8c15c6; design review, R11-1 to R11-6).
Spares cannot carry these mends, so both revisions are new layouts from
synthesis, with the scripts of release 1.2 and 1.3 (``make gds``, ``make
strip``), at 8 threads. Each took 9 to 12 minutes from synthesis or from
the base's routed design to its GDS. The timing below is the flow's own
after the route repair, at SS for setup and at FF for hold.

==========================  ==========  =========  =========  ==================================
run                         commit      setup SS   hold FF    outcome
==========================  ==========  =========  =========  ==================================
layout 14 (base)            a8c15c6     +10.4 ps   +10.1 ps   93 north pins moved up to 0.096 um
strip layout 11             a8c15c6     +19.3 ps   +10.0 ps   from layout 14, not kept
layout 15 (base)            c4e904a     +14.0 ps   +10.0 ps   pins of release 1.3, kept
strip layout 12, seed 1     c4e904a     -87.9 ps   +10.2 ps   79 endpoints fail, not kept
strip layout 13, seed 2     d506b27     +3.1 ps    +10.1 ps   kept
==========================  ==========  =========  =========  ==================================

The north pins
--------------

Layout 14 came out with every west, east and south pin in its place of
release 1.3, but 93 of the 131 north pins had moved by 0.048 or 0.096 um.
The floorplan spreads the north pins over the lanes band, whose width
follows the units' synthesized area, and the new synthesis widened the
band by 0.1 um (u_mac_array grew from 5,666.5 to 5,722.0 um2). The
floorplan now spreads them over x = 64.770 to 108.116 um, the band of
release 1.2's floorplan, which the pins of release 1.3 fit exactly (the
span was found by solving for the one end that reproduces all 131 places
on the M5 tracks). In layout 15 the pin list of both revisions equals that
of release 1.3, line for line.

The strip at seed 1
-------------------

Strip layout 12, from layout 15, met setup after the global route's
repair only at -36.9 ps (21 endpoints), read -234.6 ps after detailed
routing, and stopped at -87.9 ps after six rounds of the route repair,
with -30.2 ps at FF on one endpoint::

   extracted: ss setup WNS -87.9 ps TNS -1847.1 ps (79 ends), hold WNS 21.0 ps
   u_tracker.u_trk_dec.u_macro -> u_chan_store.u_chan2.u_macro      -87.92
   u_mac_array.u_gram.issue_row[85] -> g_lane[3].u_lane.b_ii[5]      -62.40
   u_mac_array.operand_kind[1] -> g_lane[3].u_lane.b_ii[8]           -61.74
   u_chan_store.u_filt4.u_macro -> u_mac_array.window_new[79]        -59.89
   u_ingest.u_ibuf0.u_macro -> u_ingest.u_core.stage_words[259]      -48.64

The worst path runs from the tracker's read port in column TDQ (x = 199.5
um) to an AO32 write mux of the channel store that placement had put at
x = 106.9 um, in the lanes band, and back to channel bank 2's pins on the
east side of column C (x about 182 um): the mux alone took 350.6 ps at SS.
The other endpoints were of the same kind, drivers a column away from
their loads, and the routed design had 15 to 16% of its area above the
router's capacity against 14.5% in the first strip. The strip from layout
14, whose only difference is the north pins' places, had met setup with
+19.3 ps, so the outcome is placement's. The strip now takes placement
seed 2 (flow/settings.tcl); the base keeps seed 1. Strip layout 13 met
setup with +3.1 ps after the route repair, with 0 router violations.

A rebuild of layout 15 in a fresh clone at commit 2ca52ea, and of strip
layout 13 in its own build folder after a change of a comment in the
settings, gave the same timing at every stage, line for line.

What was not tried
------------------

The margin of the strip is thin. No script places the channel store's
write muxes beside their banks, which would address the cause of strip
layout 12 directly; it would change both revisions' placement and was not
tried in this round.
