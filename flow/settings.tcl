# Layout settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_root [file normalize [file join [file dirname [info script]] ..]]

# revision: the base, or the strip revision with a north band ceded to the
# channel estimator
set revision [setting REVISION bsdet]
if {$revision ni {bsdet bsdet_strip}} {
  error "REVISION is $revision, expected bsdet or bsdet_strip"
}
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# stage inputs and outputs
set layout_dir    [file normalize [setting LAYOUT_DIR $project_root/build/layout]]
set synth_netlist [setting SYNTH_NETLIST $project_root/build/synth/bsdet.v]
set func_sdc      [setting FUNC_SDC $project_root/constraints/bsdet_func.sdc]
set report_dir    $layout_dir/reports

set floorplan_in  $synth_netlist
set floorplan_out $layout_dir/1_floorplan.odb
set floorplan_def $layout_dir/1_floorplan.def

set scan_swap_in  $floorplan_out
set scan_swap_out $layout_dir/2_scan.odb

set pdn_in        $scan_swap_out
set pdn_out       $layout_dir/3_pdn.odb

set place_in      $pdn_out
set place_sdc     $func_sdc
set place_out     $layout_dir/4_place.odb
set place_def     $layout_dir/4_place.def
set place_netlist $layout_dir/4_place.v
set scan_chain_list $layout_dir/scan_chains.txt

set cts_in        $place_out
set cts_out       $layout_dir/5_cts.odb
set cts_def       $layout_dir/5_cts.def

set clock_db      [file normalize [setting CLOCK_DB $cts_out]]
set clock_arrivals [file normalize [setting CLOCK_ARRIVALS $report_dir/clock_arrivals.tsv]]

set route_in      $cts_out
set route_global  $layout_dir/6_global_route.odb
set route_out     $layout_dir/7_route.odb
set route_def     $layout_dir/7_route.def

set route_repair_in  $route_out
set route_repair_out $layout_dir/8_route_repair.odb
set route_repair_hook [setting ROUTE_REPAIR_HOOK ""]

set finish_in     $route_repair_out
set final_odb     $layout_dir/final.odb
set final_def     $layout_dir/final.def
set final_netlist $layout_dir/final.v
set final_gds     $layout_dir/bsdet.gds

# parasitics and timing as sign-off reads them
set extract_def   [file normalize [setting EXTRACT_DEF $final_def]]
set final_spef    [file normalize [setting FINAL_SPEF $layout_dir/final.spef]]
set timing_hook   [setting TIMING_HOOK ""]

set picture_in    [file normalize [setting PICTURE_DEF $place_def]]
set picture_out   [file normalize [setting PICTURE $project_root/runs/layout.png]]
set picture_markers [setting PICTURE_MARKERS ""]
set picture_wires [setting PICTURE_WIRES 0]

# design and kit
set top_module bsdet
set site asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
# The technology LEF gives the cut layers no resistance. The extraction for
# timing puts the kit's via values on them (those of setRC.tcl, in ohms),
# as sign-off's own extraction does.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# slow corner, SS 0.63 V 100 C
set slow_liberty {}
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    lappend slow_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib*]
  }
  lappend slow_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeregfile_128x64} {
  lappend slow_liberty $platform_dir/lib/NLDM/$macro.lib
}

# fast corner, FF 0.77 V 0 C, with the same typical macro views
set fast_liberty {}
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    lappend fast_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_FF_nldm_2\[12\]*.lib*]
  }
  lappend fast_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeregfile_128x64} {
  lappend fast_liberty $platform_dir/lib/NLDM/$macro.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# floorplan
# The outline was sized at RTL freeze from the synthesized netlist
# (specification, "Floorplan").
set die_width 413.64
set die_height 206.82
set target_utilization 0.58
set utilization_tolerance 0.005
set die_aspect 2.0
# West and east pins stay below the base's strip line, so both revisions
# keep them where they are.
set pin_die_height $die_height
# The margin is whole rows and whole sites, so the core keeps the die's grid.
set core_margin 2.16
set macro_halo 2.0
# Rows of 0.27 um and M4 tracks of 0.048 um meet every 2.16 um.
set macro_y_step 2.16
# The lowest pin of a bank lies 0.048 um above its edge, too near the
# supply pins of a bank abutting below, so the banks of a stack stand
# ten M4 tracks apart.
set macro_stack_gap 0.48
set max_stack_height 178.56
set band_min_width 15.0
set rows_channel_min_width 8.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# Gram banks as columns (the plan) or in north and south rows
set gram_layout [setting GRAM_LAYOUT columns]

# West to east. A column lists its banks from south to north.
set layout_columns {
  {column ingest_fifo MY middle {u_ibuf0 u_ibuf1}}
  {band   ingest {u_ingest}}
  {column A MY south {u_chan0 u_filt0 u_filt1}}
  {band   lanes {u_mac_array u_chan_store}}
  {column B R0 south {u_chan1 u_filt2 u_filt3}}
  {column C MY south {u_chan2 u_filt4 u_trk_res}}
  {band   tracker {u_tracker u_sched u_loader u_regs}}
  {column TDQ R0 middle {u_trk_dec}}
  {column G0 MY middle {u_gram0 u_gram1 u_gram2}}
  {band   search {u_search}}
  {column G3 R0 middle {u_gram3 u_gram4 u_gram5}}
  {channel gram_pins 16.0}
  {column G6 R0 middle {u_gram6 u_gram7 u_gram8}}
  {band   output {u_detout}}
}

# Rows alternate R0 and MY from the west, so that pairs face a pin channel.
set layout_rows {
  {column ingest_fifo MY middle {u_ibuf0 u_ibuf1}}
  {band   ingest {u_ingest}}
  {column A MY south {u_chan0 u_filt0 u_filt1}}
  {band   lanes {u_mac_array u_chan_store}}
  {column B R0 south {u_chan1 u_filt2 u_filt3}}
  {column C MY south {u_chan2 u_filt4 u_trk_res}}
  {band   tracker {u_tracker u_sched u_loader u_regs}}
  {rows   search {u_gram0 u_gram1 u_gram2 u_gram3 u_gram4} {u_trk_dec u_gram5 u_gram6 u_gram7 u_gram8} {u_search u_detout}}
}

set gram_banks {u_gram0 u_gram1 u_gram2 u_gram3 u_gram4 u_gram5 u_gram6 u_gram7 u_gram8}

# Pin channels keep room for the macro pins' wires.
set channel_max_density 30

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 5.0
set strip_fraction 0.05
set pin_edges {
  west  {beam_tdata beam_tuser beam_tvalid beam_tlast beam_tready}
  north {load_data load_first load_valid load_ready}
  east  {det_tdata det_tuser det_tvalid det_tlast det_tready}
  south {scan_in scan_en reg_req reg_write reg_addr reg_wdata rst_reg_n clk_reg
         rst_core_n clk_core clk_stream rst_stream_n reg_ack reg_rdata scan_out}
}
# The north pins keep the span of the lanes band in release 1.2's
# floorplan, since the chip routes to them. A new synthesis moves the band
# by a fraction of a track.
set north_pin_span {64.770 108.116}
set south_pin_anchor clk_core
set south_pin_pitch 0.96

# scan swap
set scan_swaps {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_ SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_ SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_ SDFLx3_ASAP7_75t_
}
set scan_excluded {u_core_reset u_stream_reset u_reg_reset}
set scan_clock_gates ICG*
set scan_enable_port scan_en
set scan_tie_master TIELOx1_ASAP7_75t_L

# scan stitching, chains numbered in this order: 0 to 13, 14 and 15
set scan_domains {clk_core 14 clk_stream 1 clk_reg 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first_stage {*.stage1$*}
# Strips of about 4 um balance the east-west and north-south steps between
# neighbouring flops at the core domain's flop density.
set scan_strip_width 4.32

# spare cells
# Islands of spares for metal-only fixes (specification, "Spare cells"),
# made after global placement and kept from repair.
set spare_prefix spare_
set spare_islands 160
set spare_bin 22.0
set spare_bin_min_cells 10
# A spare flop takes the clock of most registers in its bin, else the core's.
set spare_clock_port clk_core
set spare_register_pattern {^(SDFH|DFF)}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_island_cells {
  {nand2      NAND2x1_ASAP7_75t_L  2}
  {nor2       NOR2x1_ASAP7_75t_L   2}
  {inv        INVx2_ASAP7_75t_L    2}
  {ao22       AO22x1_ASAP7_75t_L   1}
  {xor2       XOR2x1_ASAP7_75t_L   1}
  {flop       SDFHx1_ASAP7_75t_L   1}
  {nand2_slvt NAND2x1_ASAP7_75t_SL 1}
  {nor2_slvt  NOR2x1_ASAP7_75t_SL  1}
  {inv_slvt   INVx2_ASAP7_75t_SL   1}
}
set spare_trunk_half_width 3.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m6_sparse_pitch 21.6
# Macros get their supply down M5 from M6, which is sparse over B and C, so
# their M5 straps stand twice as dense as the core's.
set strap_m5_macro {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m5_register_file {width 0.12 spacing 0.072 pitch 1.35 offset 0.3}
set strap_m6_register_file {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set register_file_master fakeregfile_128x64
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
# Edge straps stand halfway between the M7 straps of the two nets, up to one
# chip M8 pitch and strap width (21.6 + 1.6 um) from the core's south and
# north edges, so that each band holds a whole M8 strap of each net.
set strap_m7_edge {shift 2.7 reach 23.2}
set m6_free_columns {B C}
set cut_pitch_m6_m7 {0.078 0.078}
set macro_grid_halo 0.0
set supply_pin_layer M7

# routing
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set route_adjustment 0.25
# Over macro columns B and C only M6 runs east to west, and it carries no
# pin access there, so it keeps less in reserve for detailed routing. At
# 0.25 the crossing nets overflowed it by about 50 tracks.
set route_adjustment_m6 0.10
# The router itself counts every M6 track. Over the macros M6 has no pins,
# cells or vias below it, and there the 10% reserve took one track of the
# nine in a 0.57 um gcell, which is where all the overflow of layout run 9
# lay. Placement and the tree keep the reserve in their estimates.
set route_adjustment_m6_router [setting ROUTER_M6_ADJUSTMENT 0.0]
# M7 is the top signal layer: no signal wire comes down onto it from above,
# so the router keeps only 10% of its tracks in reserve, as placement does
# for M6. At 25% the strip's route of layout run 11 left two to four gcell
# edges between the lanes and column B over the vertical capacity by one
# track in each of 11 net orders.
set route_adjustment_m7_router [setting ROUTER_M7_ADJUSTMENT 0.10]
# Detailed routing starts from guides with no gcell edge over capacity.
set route_overflow_limit 0
set route_order_tries 5
set route_threads [setting ROUTE_THREADS 8]
set global_route_hook [setting GLOBAL_ROUTE_HOOK ""]
# Each threshold voltage's rows take fillers of their own implant.
set filler_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt
  }
}

# clock trees
set clock_rc_layer M5
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
# The tree builder keeps part of its skew limit back for routing. At 40 ps
# the base's trunk-fed tree left routing with 47 ps at SS, at 25 ps with 34.
set cts_max_skew 25
set cts_max_slew 60
# A top-level net of 280 um on one buffer came out 491 um long once routed
# round the full M6 over columns B and C, and 220 ps slow. Repeaters at
# this distance bound what such a detour costs.
set cts_buffer_distance 100
set macro_clock_pins {clk wclk rclk}
# M6 and M7 allow only the widths of their width table (0.032, then 0.16
# um and up), so the clock rule doubles the width on M5 alone.
set clock_ndr_width {M5 0.048}
set clock_ndr_spacing {M5 0.048 M6 0.064 M7 0.064}
# The core tree's root, trunk and branch lines follow the floorplan. Their
# nets keep to the clock layers and go ahead of the signal nets in routing.
set trunk_clock_port clk_core
set trunk_root_master BUFx16f_ASAP7_75t_SL
set trunk_branch_master BUFx16f_ASAP7_75t_SL
set trunk_buffer_master BUFx12f_ASAP7_75t_SL
set trunk_buffer_distance 70
set trunk_clearance 3.0
set trunk_cell_pattern {^clk(trunk|band)_}
set trunk_length_slack 1.2
set clock_trunk_hook [setting CLOCK_TRUNK_HOOK ""]
set hold_margin [setting HOLD_MARGIN 10]
# The flow's extraction read setup 5.7 ps better than sign-off in layout run 9.
set setup_margin [setting SETUP_MARGIN 10]
# Useful skew for a late port path keeps the register's clock within 25 ps
# of the mean arrival, inside the sign-off's window of 5% of the period
# (33.9 ps) for registers on port paths, and the core skew within 45 ps.
# Each step takes the slowest of these buffers that fits, about 25, 20 and
# 12 ps at SS beside a register.
set port_skew_room 25
set port_skew_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set core_insertion_limit 380
set core_skew_limit 60

# GDS
set gds_layer_map $platform_dir/KLayout/asap7.lyt
set gds_cells [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set gds_allow_empty {fake.*}

# picture
set picture_width 900

# placement
set place_density 0.60
# The router keeps a quarter of most layers in reserve, and placement aims
# below full capacity, because M6 over columns B and C overflowed at its
# default (layout run 9).
set place_routing_target 0.80
set place_threads [setting PLACE_THREADS 8]
# The strip's first layout of release 1.4, at seed 1, put the channel
# banks' write muxes and the lanes' operand drivers a column away from their
# loads and missed setup at SS by 87.9 ps after the route repair, where its
# layout from a base whose north pins stood up to 0.1 um away had met it
# with +19.3 ps. Placement decides it, so the strip takes seed 2.
set place_seed [setting PLACE_SEED [expr {$revision eq "bsdet_strip" ? 2 : 1}]]

# strip revision
# The band is 39 rows of 0.27 um (10.53 um), the fewest whole rows that
# reach one twentieth of the base height (specification, "Revisions"). The
# netlist is the base's routed one, whose scan chains stay as they are, and
# its clock trees are built again for the shorter core.
set strip_rows 39
set strip_height [expr {$strip_rows * 0.27}]
if {$revision eq "bsdet_strip"} {
  set base_layout_dir [file normalize [setting BASE_LAYOUT_DIR $project_root/build/layout]]
  set base_netlist $base_layout_dir/final.v
  set base_def $base_layout_dir/final.def
  set base_scan_chains $base_layout_dir/scan_chains.txt
  set die_height [expr {$pin_die_height - $strip_height}]
  set die_aspect [expr {$die_width / $die_height}]
  # The base's routed netlist, less its trees and hold buffers, keeps its
  # setup repair, which the 65% of the requirements counts.
  set target_utilization 0.65
  set utilization_tolerance 0.01
  set floorplan_in $base_netlist
  set pdn_in $floorplan_out
  set final_gds $layout_dir/bsdet.gds
}
set keep_logic_hook [setting KEEP_LOGIC_HOOK ""]
set stitch_scan [expr {$revision eq "bsdet"}]
set keep_port_buffers [expr {$revision eq "bsdet_strip"}]
set supply_straps_to_die_edge [expr {$revision eq "bsdet_strip"}]
