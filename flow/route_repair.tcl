# Timing repair on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
file mkdir $report_dir

# read the routed design at both corners
read_both_corners
read_db $route_repair_in
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable

# The strip revision keeps the base's logic, through a tool hook.
if {$keep_logic_hook ne ""} {
  source $keep_logic_hook
}

source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_route_adjustments
set_thread_count $route_threads

# Repair on extracted wires comes from a tool hook. The fillers go first,
# so that resized and new cells find room, and return afterwards.
remove_fillers
if {$route_repair_hook ne ""} {
  source $route_repair_hook
} else {
  puts "route repair: no hook given, the routed design is kept as it is"
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# count the violations after the repair's own routing
detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1
set violations 0
set file [open $report_dir/route_repair_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "route repair: $violations violations left by the router"

report_vt_share {route repair}
write_db $route_repair_out

# time on the router's estimate, then on extracted wires, which this
# session no longer writes
estimate_parasitics -global_routing
report_corners estimate
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners extracted
report_design_area
puts "route repair: [cell_count] cells without taps and fillers"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $report_dir/route_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $report_dir/route_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/route_repair_electrical.rpt
