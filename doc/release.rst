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

Both revisions gave SIGNOFF PASS on a whole run in the working copy
(sign-off run 7, strip sign-off run 5), and with ``--release`` from a
fresh clone of commit 41fe8a5, which is release 1.3 (release run 5).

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
build/bsdet_strip/views/) at commit bf8ec3e, whose stages and scripts are
those of the release commit. The netlists and SPEF files came out byte for
byte equal to those of the working build, so their checksums hold for any
rebuild at the same commit and thread counts. A GDS file carries its build
time in its header, so its checksum names this build only, and its
content is held by the sign-off's drc and lvs checks instead.

=================  =================  ===========  ================================================================
revision           file               bytes        SHA-256
=================  =================  ===========  ================================================================
``bsdet``          bsdet.gds          168,813,504  7e5084b5132e4ef61da3174463c70c1e64b1b60bd337d23a57e6ab99de9dff9d
``bsdet``          bsdet.v             14,553,833  50fb5257fae49e3fb6c1df78c98eb94466fc5dc336ce58a78874a8a171ceae5c
``bsdet``          bsdet_ss.spef      212,137,993  149de4c9298e0c504bcdcebea527b3d07c035b8bc2115b33f77ca434b423411b
``bsdet``          bsdet_tt.spef      212,138,153  bbe9868632d7efed4c74a69f7bae6a09af0d7cf8ca2863895cc9c542833c5904
``bsdet``          bsdet_ff.spef      212,138,200  5e88faa2af90ed0584e257164d4bcc4ba3c05d0eeaf8ce85891aff8344cd6681
``bsdet_strip``    bsdet.gds          170,978,524  155352646c782a8c3d68d216828df7455c8a38c8b93b834df24a8888c48ac52f
``bsdet_strip``    bsdet.v             14,723,083  6d835fe6e67eb6e5a70c380f5f2e0f20f34f22e4b3d75dd382673006ab991efe
``bsdet_strip``    bsdet_ss.spef      209,000,447  82c0c2ca03b3fe4d288753d54b39eb5ff4136f5b99725caf55758f6057881f43
``bsdet_strip``    bsdet_tt.spef      209,000,491  d5d42ba3f4a4c09abf2e32a1a25a2d8f4918a7621eed32ec44ac30b28171f5ac
``bsdet_strip``    bsdet_ff.spef      209,000,625  397d4237b934ba983b8a7ec20758e4f1524cb864f758682cec552672dc42099e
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
boxes. The setup margins are +1.6 ps (base) and +3.7 ps (strip), as in
release 1.2; the shift mode's worst setup is now the changed read path of
STATUS bit 3. The strip's core skew at SS is 47.5 ps against the 45 ps
aim (limit 60 ps). DROP_SEEN's set-over-clear priority is checked by the
register unit's bench only, since the testbench's sweep at the ports
cannot tell which event wins within one core cycle. Near the register port of the base, 65
registers and 151 pins of the first channel bank have no free NOR2 or
AO22 within 30 um after the change (all within 45.5 um). The README lists
every open item and weakness.
