# Synthesis script

# words: output folder, functional SDC, top, then the RTL in order
lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
puts "synthesis: $top from [llength $rtl_files] files into $out_dir, $threads threads"

set_thread_count $threads

# read the slow corner in the order given, the macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# keep out cells that scan or layout cannot take
# DFFHQx4 has no scan twin, scan flops come in by swap after the floorplan,
# and the weak xp cells are those the platform bars from placement.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# keep registers as written
# The sign-off's register comparison cannot follow constant, equal or
# complementary registers that synthesis would join or drop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design and its functional constraints
read_rtl -top $top {*}$rtl_files
set_reset_inputs {rst_core_n rst_stream_n rst_reg_n}
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# time ports from an ideal edge
# The port budgets count from the mean clock arrival at the registers, which
# an ideal clock stands for; without this the estimate of the tree would be
# taken off every output's budget.
set_clock_latency 0 [all_clocks]

# hold the instantiated clock gates, the cell u_cell of each clock_gate wrapper
set gates [get_cells *.u_cell]
puts "synthesis: [llength $gates] clock gates held"
if {[llength $gates]} { set_dont_touch $gates }

# build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# write the netlist and reports
write_netlist -flat $out_dir/bsdet.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_checks -path_delay min -path_count 20 -format end > $out_dir/hold.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
puts "synthesis: netlist $out_dir/bsdet.v"
