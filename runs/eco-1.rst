ECO run 1: the register map of release 1.3 in metal on release 1.2's layers
===========================================================================

``make eco`` and ``make REVISION=bsdet_strip eco`` made metal-only change
1 (specification, "Metal-only change 1") on the routed databases of
release 1.2, at commit 7f39643 with the layout stages at 8 threads and the
timing sessions at 4. Each revision started from its release 1.2 database,
built again at commit 118db07 in a worktree and taken only after its DEF
and database matched the release notes' SHA-256 sums::

   PASS bsdet final.def: 151072841 bytes, b90b8a5919782f21e9e1afe3295153036e9b34f85fe717358c4b2001225fa006
   PASS bsdet final.odb: 274010934 bytes, b75f4c237ebe2665d8a3ece21f922115ffd5bb8f594c2e484f32c9f4cf28b484
   ARCHIVE PASS bsdet

The stage took about five minutes a revision, most of it in extraction
and timing. The routing itself took under 2 s, with 0 violations left::

   eco: 31 nets touched, 9 wires destroyed
   eco: 18183 nets fixed, 15794 around the change on the lower layers
   eco routing: 15794 nets on M2-M4
   eco: 0 violations left by the router

How it got there
----------------

Four trials on the base's database before this run shaped the stage:

1. With every touched net's wire destroyed, four nets lost M5 segments
   (the access write level, the dropped event, the perform level and a
   reset copy), since the router routes a touched net anew, on M2 to M4.
   The patch now requires every touched net to be free of wire from V4 up
   and takes another copy of a function where the first has such wire.
   A net that only gains a pin is routed anew too, whole.
2. The dropped event's reset-gated copy had M5 wire, so the change takes
   the event register's QN through an inverter and gates the reset in the
   AO22 instead.
3. The frozen check then still found 13 vias changed on V4 to V6 around
   (106, 11) um, on nets that the change did not touch: the router moved
   them to make way, even under dont_touch. The stage now gives every net
   with wire from V4 up the FIXED wire type for the route, which the
   router does not move, and keeps the nets near the change on M2 to M4.
   Both frozen checks then passed with 0 changes.
4. Timing the DROP_SEEN flop's paths read -294 ps: the crossing bound of
   the held access words named the core's registers by hierarchy and
   missed the spare flop, so its paths from clk_reg were timed as
   unrelated clocks. The bound now takes the spare flops too.

Gates
-----

Slack in ps at SS (setup) and FF (hold), timed as sign-off times them on
the archived database (before, at the pins that a gate takes over) and on
the changed one (after, through the gate). A '-' is a gate without a pin
taken over, or hold that a crossing exception leaves untimed.

``bsdet`` (C2 takes the address decode input A1 of the clear gate;
DROP_SEEN joins chain 1 after its first 1,612 flops):

==================  ==================  ======  ======  =============  ============
gate                spare               island  um      setup          hold FF
==================  ==================  ======  ======  =============  ============
tenure0_reset_one   spare_008_ao22_0    008     11.7    172.1 → 126.3  64.0 → 81.8
peak_clear_bit0     spare_018_nor2_0    018     15.8    213.6 → 136.9  -
drop_event          spare_113_inv_0     113     0.4     307.3          127.6
drop_seen           spare_008_flop_0    008     11.0    503.0 → 399.3  27.7 → 29.4
status_read_n       spare_008_nand2_0   008     8.6     207.7          114.5
write_bit3          spare_008_nor2_0    008     9.0     395.6          -
write_bit3_n        spare_008_inv_1     008     1.6     395.6          -
status_clear        spare_008_nor2_1    008     2.7     233.1          114.5
drop_hold           spare_004_nor2_0    004     12.3    233.1          59.6
drop_next           spare_004_ao22_0    004     163.1   232.5          59.6
status_bit3         spare_004_nor2_1    004     13.9    207.7          77.9
rdata3_or           spare_002_ao22_0    002     29.4    127.1 → 52.3   51.0 → 77.9
==================  ==================  ======  ======  =============  ============

``bsdet_strip`` (C2 takes the write input A3; DROP_SEEN joins chain 2
after its first 4 flops):

==================  ==================  ======  ======  =============  ============
gate                spare               island  um      setup          hold FF
==================  ==================  ======  ======  =============  ============
tenure0_reset_one   spare_010_ao22_0    010     10.5    218.3 → 111.2  65.4 → 85.0
peak_clear_bit0     spare_010_nor2_0    010     11.2    322.5 → 274.6  -
drop_event          spare_103_inv_0     103     13.9    305.5          125.5
drop_seen           spare_010_flop_0    010     11.7    499.0 → 407.5  30.0 → 32.6
status_read_n       spare_005_nand2_1   005     13.6    220.1          132.1
write_bit3          spare_010_nor2_1    010     9.1     327.0          -
write_bit3_n        spare_010_inv_1     010     2.2     327.0          -
status_clear        spare_005_nor2_0    005     20.5    220.1          132.1
drop_hold           spare_005_nor2_1    005     18.7    220.1          84.0
drop_next           spare_006_ao22_0    006     136.2   177.8          84.0
status_bit3         spare_019_nor2_1    019     20.8    256.4          75.3
rdata3_or           spare_005_ao22_0    005     20.0    195.4 → 112.6  44.7 → 75.3
==================  ==================  ======  ======  =============  ============

The distance is to the gate's farthest pin. drop_next's long input is the
dropped event from its register, 130 um north; its transition there is
260 ps at SS (limit 320 ps). The new scan links hold +30.9 and +29.4 ps
(base), +29.4 and +32.6 ps (strip) in the shift mode at FF. The random
check of the patch passed on 4,096 words for each of the four changed
functions in both revisions.

Whole layouts
-------------

Worst slack in ps of the 100 worst endpoints of each check, timed as
sign-off times them, on release 1.2's database and after the change:

===================  ===============  ===============
check                ``bsdet``        ``bsdet_strip``
===================  ===============  ===============
func, SS setup       +1.6 → +1.6      +3.9 → +3.7
func, SS hold        +17.3 → +17.3    +20.4 → +20.4
func, FF hold        +7.8 → +7.8      +6.6 → +6.6
shift, SS setup      +81.4 → +52.3    +143.8 → +112.6
shift, SS hold       +17.3 → +17.3    +20.4 → +20.4
shift, FF hold       +7.8 → +7.8      +6.6 → +6.6
===================  ===============  ===============

Two figures fall, for causes that a metal-only change can't avoid. The
shift mode's worst setup endpoint is now access_rdata[3], whose D path
takes the AO22 of the read term and 20 to 30 um of wire; it keeps 52 and
112 ps, well above the functional mode's worst. The strip's functional
setup falls by 0.2 ps on u_detout.alloc_ok, which the change does not
touch: the new wires' coupling moves the core clock's mean arrival by a
few fs, the port delays take another register as their reference, and
det_tready's path is timed against it.

Checks of the changed layouts: the frozen check held base_layers, pins,
outline and V4 to M9 with 0 changes in both (``signoff run --only
frozen``). The clock check read the same insertion and skew as release
1.2 (base 316.7 and 38.9 ps at SS, strip 310.0 and 47.5 ps). The spare
check passed both: 12 spares used and 1,908 free in each, the used flop on
clk_core; in the base 65 registers and 151 pins of the first channel
bank lost a free NOR2 or AO22 within 30 um, the farthest 45.5 um from one
(rule: 60 um), and in the strip 2 registers did. The scan check shifted
through all 16 chains of both changed netlists, the four-state reset run
of both read no X, the timing models agreed with flat timing (make
liberty-check) and the pin comparison passed (226 straps kept).

Not run here: sign-off's equiv, rtl, drc, lvs and the rest, which sign-off
run 7 and strip sign-off run 5 cover.

.. image:: eco-1-base.png

The base with the touched nets highlighted (flow/picture.tcl with
PICTURE_HIGHLIGHT, on the changed DEF); runs/eco-1-strip.png shows the
strip revision.
