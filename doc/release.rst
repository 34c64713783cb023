Beamspace detector slice: release 1.0
=====================================

Release 1.0 hands over both revisions of the block: the base ``bsdet``
with the full outline, and ``bsdet_strip``, which cedes a band of 10.53 um
along the north edge to the channel estimator. Both were built from commit
0b28150 and passed a whole sign-off with ``--release``, in which
nothing may be open (runs/release-1.rst).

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
``bsdet``          bsdet.gds          167,645,956  b661d96be3ff9f8abab020f81081384b64c952c8df40871436d921f2876c1818
``bsdet``          bsdet.v             14,372,036  e2203a360b0b1110ff2178bf6ecded9483b90a5cd486c4b9a62083b90d4a89de
``bsdet``          bsdet_ss.spef      212,138,412  fe377d57f21ca6cf83e7761221159b7aaafa6c60f0aba6156546dff19b802815
``bsdet``          bsdet_tt.spef      212,138,591  c4be333bdf5d275095650ddaea172ba4cc19100b05526fbe71bd459079cb72b6
``bsdet``          bsdet_ff.spef      212,138,682  105e7521d4ac1ef02d131c6778bd26b302dae58beca55717c7a9e8920471187b
``bsdet_strip``    bsdet.gds          166,520,942  5b8a7ce50774877b8d28bf5071fee93bfafe5f9e6706e2f3b8922e2f91eeb084
``bsdet_strip``    bsdet.v             14,587,634  d13a7a2cae3ae91c7153d79c502dfd2fa6d6607c92a9ca9c618f15759a372227
``bsdet_strip``    bsdet_ss.spef      211,604,279  a5847c0728d59f6b8e9c7c0b18a9fa0f58df4db77e02ae1187152bf02d1bfed4
``bsdet_strip``    bsdet_tt.spef      211,604,264  d5ab596fb1ff3b4a962224ee1933934fa09448cbed03ddd7597211844c58da8c
``bsdet_strip``    bsdet_ff.spef      211,604,393  d2b3c1040b77d30c02549f49d9e4d6a50fa90064d24441bbe9ff4cf481cff8bc
=================  =================  ===========  ================================================================

Known limits
------------

Every figure through an SRAM rests on the kit's typical-only views. DRC
was sampled, and LVS traced metal and vias with the macros as black
boxes. The README lists every open item and weakness.
