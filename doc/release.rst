Beamspace detector slice: release 1.1
=====================================

Release 1.1 hands over both revisions of the block: the base ``bsdet``
with the full outline, and ``bsdet_strip``, which cedes a band of 10.53 um
along the north edge to the channel estimator. Both were built from commit
27872f2 and passed a whole sign-off with ``--release``, in which
nothing may be open (runs/release-2.rst).

It replaces release 1.0 (commit 0b28150, runs/release-1.rst), whose
layouts (layout run 9 and strip layout run 6) started detailed routing
with 8 and 26 tracks of global-route overflow. Release 1.1's layouts
(layout run 12 and strip layout run 9) start it with none. The outline,
the pins, the LEF and the port budgets are unchanged; the cells, the
wires, the Liberty models and the reference registers of the SDC views
are new (handoff/, and "Beamspace detector slice: integration").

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
``bsdet``          bsdet.gds          171,265,922  90e46c9adda42de288b26e52e7ccf9d38caad14953366567b5f282563cb16bae
``bsdet``          bsdet.v             14,364,435  07410ebb3d216acd31a2df8670890a1ed1615b0e0e41f9976c8499c85e988e9d
``bsdet``          bsdet_ss.spef      210,660,235  a2e0a35b7f7d8798ecfe6c3e8a2923654295d417f212f6eea4cd6d4c499872dd
``bsdet``          bsdet_tt.spef      210,660,330  f7b26196519556d705b692ec003c70a1d7982eb60d84232163dd283a052d9462
``bsdet``          bsdet_ff.spef      210,660,421  7589418c35aa19fc646e8fb1d602bec5db4aa939a88a8adc4c3308d67629750a
``bsdet_strip``    bsdet.gds          170,077,528  5bbea3d559f4319e9bdae19b37a1de8174021b082b26b11c6072c640437f3aac
``bsdet_strip``    bsdet.v             14,463,233  65e5243e4af7887c10850803e5eaac1c333eef436606edbf0808237b6c441d04
``bsdet_strip``    bsdet_ss.spef      209,017,585  92fc420a01753915e48176f9a1db3f1581662af994751cbcc9bd9b20b1b2722b
``bsdet_strip``    bsdet_tt.spef      209,017,692  f9ddb37d67f3ba49ec95d6d3f9c4dfbfc7486bb46551f4d84e68e5bd321277ff
``bsdet_strip``    bsdet_ff.spef      209,017,765  47fe896e7584f255bfe35b6c2588ee63c5659a8ff5731ab50a6a38e361c6be09
=================  =================  ===========  ================================================================

Known limits
------------

Every figure through an SRAM rests on the kit's typical-only views. DRC
was sampled, and LVS traced metal and vias with the macros as black
boxes. The README lists every open item and weakness.
