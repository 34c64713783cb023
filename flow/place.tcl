# Placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
file mkdir $report_dir

# read the design at the slow corner
read_slow_corner
read_db $place_in
read_sdc $place_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_thread_count $place_threads

# timing-driven global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# port buffers, tie cells, slew and load repair
estimate_parasitics -placement
buffer_ports
repair_tie_fanout [get_lib_pins */$scan_tie_master/*]
repair_design

# legalize and join the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

# report timing and area
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_electrical.rpt

write_db $place_out
write_def $place_def

# estimate congestion and wires from global routes, without keeping them
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Gram read stage: every path into the column registers that the banks' read data reach
set read_pins {}
foreach bank $gram_banks {
  set name [[find_bank $bank] getName]
  lappend read_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
set column_registers {}
foreach path_end [find_timing_paths -through $read_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend column_registers [$path_end pin]
}
report_checks -to $column_registers -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/gram_read.rpt
set negative 0.0
set ends [find_timing_paths -to $column_registers -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  set negative [expr {$negative + min(0.0, [$path_end slack])}]
}
puts [format "gram read: %d column register bits, worst slack %.1f ps, total negative slack %.1f ps" \
  [llength $column_registers] [expr {[[lindex $ends 0] slack] * 1e12}] [expr {$negative * 1e12}]]
foreach bank $gram_banks {
  set name [[find_bank $bank] getName]
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path_end [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
  puts [format "gram read: through %-8s %8.1f ps" $bank [expr {[$path_end slack] * 1e12}]]
}
