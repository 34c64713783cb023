# Timing view of one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_settings.tcl]
set work $views_work/$view_corner
file mkdir $views_dir $work

# Read this corner's libraries alone. With several corners in one session
# the fast model took the slow clock-to-output, which hides hold misses at
# the chip level.
foreach lib [dict get $corner_liberty $view_corner] {
  read_liberty $lib
}
read_db $final_odb

# extract the routed wires, and time them from the SPEF as written
set spef $views_dir/bsdet_$view_corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef

# Copy the functional constraints without set_driving_cell, so that no arc
# of the model carries a port driver that the chip's own driver then adds
# again (about 25 ps on the clock port).
foreach sdc [glob [file dirname $func_sdc]/*.sdc] {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  puts "timing view: [file tail $sdc] loses [expr {[llength $lines] - [llength $kept]}] driving cell lines"
  set file [open $work/[file tail $sdc] w]
  puts -nonewline $file [join $kept \n]
  close $file
}
set ::clock_tree_built 1
read_sdc $work/[file tail $func_sdc]
set_propagated_clock [all_clocks]

# write the model
set liberty $views_dir/bsdet_$view_corner.lib
write_timing_model -library_name bsdet_$view_corner -cell_name bsdet $liberty
report_clock_latency -digits 1
puts "timing view: $liberty and $spef written at [string toupper $view_corner]"
