Beamspace detector slice: release 1.3
=====================================

Release 1.3 hands over both revisions of the block, the base ``bsdet``
and ``bsdet_strip``, which cedes a band of 10.53 um along the north edge
to the channel estimator, with the register map changed in three
behaviours ("Beamspace detector slice: interface", "Register port"):

- SEARCH resets to 0x00000038, a tabu tenure of 3;
- FIFO_PEAK is cleared only by a write with bit 0 at 1;
- STATUS[3] is DROP_SEEN, set after a slot is dropped at its start and
  cleared by a write with bit 3 at 1 or a core reset.

Release 1.2's base layers stand. Each revision is its routed database of
release 1.2 (commit 118db07, checked against the sums below) with the
change made in metal alone on twelve of its spare cells
("Beamspace detector slice: specification", "Metal-only change 1"; ECO
run 1). The outline, the pins, every cell and its place, the clock trunk
and the supply grid are those of release 1.2.

Masks. Seven masks change: M1, V1, M2, V2, M3, V3 and M4. V4 to V8, M5 to
M9 and every base layer are those of release 1.2, which each sign-off's
frozen check holds against the archived database.

Spares. Each revision uses twelve spares and leaves 1,908 free: one
SDFHx1 flop on clk_core (DROP_SEEN, joined to a core scan chain), three
AO22x1, five NOR2x1, one NAND2x1 and two INVx2, all LVT; no SLVT spare
and no XOR2 is used. In the base they stand in islands 002, 004, 008, 018
and 113, in the strip in islands 005, 006, 010, 019 and 103. After the
change every register and macro pin keeps a free spare of each kind within
60 um, and all but 65 registers and 151 pins of the first channel bank
(base) and 2 registers (strip) within 30 um.

Scan. DROP_SEEN lengthens chain 1 of the base to 1,631 flops and chain 2
of the strip to 1,632, and inverts every flop after it on its chain once
more. Scan patterns of release 1.2 must be regenerated.

The flow from synthesis (``make gds``, ``make strip``) builds the changed
RTL as a new layout, which is not released; a later base-layer revision
starts from it.

What is handed over
-------------------

Each revision comes with the same set of views. The small ones are
committed in handoff/bsdet/ and handoff/bsdet_strip/, and the sign-off's
rebuilt check holds each to the view that its own run had just built. The
GDS, the netlist and the SPEF files are large and built, not committed:
rebuild them with ``make views`` (add ``REVISION=bsdet_strip`` for the
strip revision) and compare them with the checksums below.

=================================  ==========================================  ================================
view                               how it is built                             how it is checked
=================================  ==========================================  ================================
bsdet.gds                          flow/gds.py merges the routed DEF with      sign-off drc and lvs
                                   the kit's cell layouts
bsdet.lef                          flow/abstract.tcl from the routed           scripts/check_views.py against
                                   database                                    the routed DEF; sign-off rebuilt
bsdet_ss.lib, _tt.lib, _ff.lib     flow/timing_view.tcl, one corner a          check_views.py; make
                                   session, from the functional constraints    liberty-check against flat
                                   without port drivers                        timing at SS and FF; rebuilt
bsdet.v                            the routed netlist without physical cells   check_views.py; sign-off equiv
                                                                               and rtl
bsdet_ss.spef, _tt.spef, _ff.spef  flow/timing_view.tcl, extracted from the    check_views.py (a net for every
                                   routed design                               netlist net)
bsdet_func.sdc, bsdet_shift.sdc    flow/mode_sdc.tcl from the constraints of   check_views.py; rebuilt
                                   each mode
bsdet_pins.csv                     scripts/pin_order.py from the routed DEF    check_views.py; make pins-check
                                                                               between the revisions; rebuilt
=================================  ==========================================  ================================

The integration notes ("Beamspace detector slice: integration") give the
outline, pins, supply pins and feed points, clocks, port budgets and what
the views leave out, for both revisions.

Built files of the release run
------------------------------

The release run's clean clone built these files (build/views/ and
build/bsdet_strip/views/). The netlists and SPEF files came out byte for
byte equal to those of the working build, so their checksums hold for any
rebuild at the same commit and thread counts. A GDS file carries its build
time in its header, so its checksum names this build only, and its
content is held by the sign-off's drc and lvs checks instead.

=================  =================  ===========  ================================================================
revision           file               bytes        SHA-256
=================  =================  ===========  ================================================================
``bsdet``          bsdet.gds          168,785,448  739da271573aa7572bed066efa33658a0928cf0fadbb6e758262efb17ec979d7
``bsdet``          bsdet.v             14,553,380  03d5709e4eb33750ca7850a03f25e8d1df296da5ee0c812ae73cb41c0e1cfd6e
``bsdet``          bsdet_ss.spef      212,078,157  8c9f6342e2ed4f09ad00ba6170ce70cbef761d9401c10cad30f64d51afb30bcc
``bsdet``          bsdet_tt.spef      212,078,316  6a27c83cd26843e78c27b5d159ff6e78cad58d1f26a292a609382ef860473a3b
``bsdet``          bsdet_ff.spef      212,078,364  70646a740db4ee9b65b165cd8dc6aeae97b42ff0ff3e94eff4812a44451d3199
``bsdet_strip``    bsdet.gds          170,946,022  4194ac4ba013609e472d8956c0458d4cd9fb898d764d6d5569a2f10b8560b93e
``bsdet_strip``    bsdet.v             14,722,631  bbb67e906a54a664d408e2d6403ee11d153575ed903d8d6d8c1256ce31dd26e3
``bsdet_strip``    bsdet_ss.spef      208,915,377  68b381d15ff3bfa824a3c54b728092b1e58af7f7e26bcb66b70ed4b1baddf13e
``bsdet_strip``    bsdet_tt.spef      208,915,421  2bb58117b2a201a501e029b8e2ef034e855323b6d1a53c89cd9226d96a88c7d3
``bsdet_strip``    bsdet_ff.spef      208,915,555  8adcac16579bac617471fafe40404bd1824b84400a9a6f878ab9e75b3430acab
=================  =================  ===========  ================================================================

Routed databases of release 1.2
-------------------------------

Release 1.3 takes its change in metal alone on the routed databases of
release 1.2, exactly as released. The release run's clean clone built
these at commit 118db07, and a build of that commit in a clean folder
gives the same bytes. ``make eco`` builds that commit again and stops
unless its databases match this table.

=================  ==========  ===========  ================================================================
revision           file        bytes        SHA-256
=================  ==========  ===========  ================================================================
``bsdet``          final.def   151,072,841  b90b8a5919782f21e9e1afe3295153036e9b34f85fe717358c4b2001225fa006
``bsdet``          final.odb   274,010,934  b75f4c237ebe2665d8a3ece21f922115ffd5bb8f594c2e484f32c9f4cf28b484
``bsdet_strip``    final.def   151,694,754  c2072019964f928280379e4126c400ce15fd336ac97ccb4d4ca1f96fb2349565
``bsdet_strip``    final.odb   272,577,457  f5e8dacbe3dc5a1e021237c24a8245fb75b03b916ca7334fb71487f26aff123c
=================  ==========  ===========  ================================================================

Known limits
------------

Every figure through an SRAM rests on the kit's typical-only views. DRC
was sampled, and LVS traced metal and vias with the macros as black
boxes. The setup margins are +1.6 ps (base) and +3.7 ps (strip), and the
strip's core skew at SS is 47.5 ps against the 45 ps that the design
review aimed at (limit 60 ps). A spare gate costs 60 to 80 ps at SS at
the planned reach, so it serves only paths with that much slack. The
README lists every open item and weakness.
