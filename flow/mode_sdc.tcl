# Constraints of one mode on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_settings.tcl]
file mkdir $views_dir

# time the routed design at SS, so that each port budget takes its
# reference register from the built clock tree
read_slow_corner
read_db $final_odb
extract_parasitics -for_timing -ext_model_file $extraction_rules
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $view_mode]
set_propagated_clock [all_clocks]

# write the mode's constraints as the timer holds them, with no sourced helper
set sdc $views_dir/bsdet_$view_mode.sdc
write_sdc -digits 4 $sdc
puts "mode constraints: $sdc written for mode $view_mode"
