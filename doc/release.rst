Beamspace detector slice: release 1.4
=====================================

Release 1.4 hands over both revisions of the block, the base ``bsdet``
and ``bsdet_strip``, which cedes a band of 10.53 um along the north edge
to the channel estimator. It keeps the ports, the register map and the
data path of release 1.3 and mends six faults at a reset of one domain
and at an early slot end ("Beamspace detector slice: interface",
"Resets"; design review, R11-1 to R11-6):

- an early end drains the vectors between the lanes and the engine
  before it frees the slot's blocks;
- the selection words and the register read word hold through a core
  reset, so the stream side and the register side never take a word
  while it changes;
- after a core reset, a load for a slot whose first beat came before the
  reset is discarded (``BAD_LOADS``) and the next header is taken, with no
  hang and no other slot lost;
- after a stream reset in mid-packet, the rest of the packet is dropped up
  to its beam_tlast.

Both revisions are new layouts from synthesis (``make gds``, ``make
strip``; layout run 15 and strip layout run 13), with the floorplan, the
clock trunk and the supply grid of release 1.3, and every pin in its
place of release 1.3. Both gave SIGNOFF PASS on a whole run from a fresh
clone (sign-off run 9 at commit 2ca52ea, strip sign-off run 6 at commit
ebff10d), and again with ``--release`` in release run 6 at commit c42f551,
which rebuilt both layouts from synthesis with the same figures. The scan chains are stitched anew, so scan patterns must be
regenerated from the hand-off netlist.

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

The fresh clone of the sign-off runs built these files (build/views/ and
build/bsdet_strip/views/), and the fresh clone of release run 6 built the
netlists and SPEF files again with the same checksums. A GDS file carries its build time in its
header, so its checksum names this build only, and its content is held by
the sign-off's drc and lvs checks instead.

=================  =================  ===========  ================================================================
revision           file               bytes        SHA-256
=================  =================  ===========  ================================================================
``bsdet``          bsdet.gds          168,376,938  70d7342e4c1695ab3cf528b1455ff5e1583a1fe295f247c2d1d530d4667e92cd
``bsdet``          bsdet.v             14,473,266  53ae058e0333851d33a4dc10faf2801c486c5e62d7e1556dc3a8817befb1ae8a
``bsdet``          bsdet_ss.spef      206,432,219  04d3daa300d25c9c1ee6189a7bc36a86f595eb0650951e5a5258d277c530254c
``bsdet``          bsdet_tt.spef      206,432,360  73b1aec72a6dd5a46e3ab21ede2c0df7b1699b0e586ea14eda7ecfa5b249891a
``bsdet``          bsdet_ff.spef      206,432,407  8ffc2e14b0ff8e7bdc3f9ddee4915fb3e1c114d6a0e343345094348094e2566b
``bsdet_strip``    bsdet.gds          172,204,118  710e2c1157adb4d0c4463e134629c67c77aa11642d031c6f7b7e1d68eee1ec6f
``bsdet_strip``    bsdet.v             14,633,477  7ed4c2d22021b0c2f9f01fbb0df5dd6157f2ec5bbd6f483db2fdeeaa32aa36ed
``bsdet_strip``    bsdet_ss.spef      213,365,772  c4189baed77f1179b9e196a3a89475c999a1923ac1900ab8c8f4331e58c65d23
``bsdet_strip``    bsdet_tt.spef      213,365,828  6c9df620cbb32d339b916d6bd90eccdc5dec41f3b5a1ec874ccd7cbfdcc56dd1
``bsdet_strip``    bsdet_ff.spef      213,366,024  77a1a4125753c1fc0f789a2e3f529280d35b861983d279d45cb62daf060d8196
=================  =================  ===========  ================================================================

Known limits
------------

Every figure through an SRAM rests on the kit's typical-only views. DRC
was sampled, and LVS traced metal and vias with the macros as black
boxes. The setup margins are +14.9 ps (base) and +2.4 ps (strip), and
the hold margins +8.2 ps and +7.5 ps. The README lists every open item
and weakness.
