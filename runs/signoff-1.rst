Sign-off run 1: the first whole run
===================================

The whole sign-off ran once on commit 934a96b, built from a clean export
by ``make gds`` (synthesis, floorplan, scan, grid, placement, clock trees,
routing, repair on the routed design and the GDS merge) and judged by
``signoff run signoff/bsdet.toml -j 6``, in about 55 minutes. It is the
first run in both modes at the slow, typical and fast corners.

Of 29 checks, 22 passed and 5 did not apply (frozen, antenna, rebuilt,
levels, faults). DRC and LVS passed on the GDS with the macros as black
boxes, since the kit ships no layout for them. The figures::

   synth_cells=89093 die_area_um2=85326 core_area_um2=82668 cell_area_um2=17681
   wire_length_um=1.4655e+06 power_mw=232.83 setup_slack_ns=-0.012575
   hold_slack_ns=0.009424 lane_cycles_per_vector=224

Failures
--------

::

   FAIL  structure  fail unread_input: 24 unread inputs not listed under [[allow]]: reg_wdata[10], ...
   FAIL  crossings  fail unlisted/func: 1454 crossings with no [[crossing]] entry
   FAIL  electrical fail slew/func/SS: 62 pins over; worst u_mac_array.u_gram.chan_base[3]$_DFFE_PP_/SE 0.3982 ns (at most 0.32)
   FAIL  slack      fail setup/func/SS: -0.012575 ns, u_mac_array.g_lane[1].u_lane.digits_rr[1][1] to
                    u_mac_array.g_lane[1].u_lane.part_re[20]; 1 of 54513 endpoints miss
   ERROR mutants    with no mutant on, run test=workload of bsdet_tb does not pass on the RTL as Yosys reads it
   FAIL  ir         fail drop/VDD: 2.4069 % (at most 2), 16.8 mV at clkbuf_5_3__f_clk_core (119.718, 182.79)
   ERROR record     runs/signoff.csv has no row for bsdet

What followed
-------------

==========  ===========================================================  =====================================
check       cause                                                        fix, and where it stands
==========  ===========================================================  =====================================
structure   register bits that no field implements                       listed under [[allow]], passes on 0408ef7
crossings   no [[crossing]] entries yet                                  entries by scheme, passes on 0408ef7
electrical  the scan enable's tree was repaired under the functional     repaired on the routes in 61157d9
            constraints' case analysis, which hides its slews
slack       one lane product path at SS                                  open; the layout tool reads +2.0 ps on
                                                                         0408ef7
mutants     the bench depends on delays that the mutant reading drops    open
ir          the grid is fed over every M7 strap and still drops 2.41%    open
            at the clock buffers in the north of the lanes band
record      no recorded figures                                          open
==========  ===========================================================  =====================================

The drop was taken with the sign-off's default feed over all the block's
M7 pins, not the chip's M8 crossings, which would drop more. The slack
and drop rest on typical-only SRAM views and are estimates.
