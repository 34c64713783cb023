# Worst endpoints of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set slack_db      [file normalize [setting SLACK_DB $final_odb]]
set slack_mode    [setting SLACK_MODE func]
set slack_corner  [setting SLACK_CORNER ss]
set slack_dir     [file normalize [setting SLACK_DIR $report_dir]]
set slack_count   100
# signoff: sign-off's extraction and timer settings; layout: the layout
# tool's own extraction, as the route repair stage reports it
set slack_parasitics [setting SLACK_PARASITICS signoff]
set slack_file    $slack_dir/slack_${slack_mode}_${slack_corner}_${slack_parasitics}.tsv

set mode_sdc [dict create func $func_sdc shift [setting SHIFT_SDC $project_root/constraints/bsdet_shift.sdc]]
set corner_liberty [dict create ss $slow_liberty ff $fast_liberty]
if {![dict exists $mode_sdc $slack_mode] || ![dict exists $corner_liberty $slack_corner]} {
  error "endpoint slack: mode $slack_mode at corner $slack_corner, expected func or shift at ss or ff"
}
# Setup counts at SS alone, hold at both corners.
set checks [expr {$slack_corner eq "ss" ? {setup hold} : {hold}}]

# Time this corner alone on sign-off's parasitics, or both corners on the
# layout tool's own, as the route repair stage reports them.
if {$slack_parasitics eq "signoff"} {
  foreach lib [dict get $corner_liberty $slack_corner] {
    read_liberty $lib
  }
  read_db $slack_db
  signoff_timing $final_spef [dict get $mode_sdc $slack_mode]
  set scene {}
} elseif {$slack_parasitics eq "layout"} {
  read_both_corners
  read_db $slack_db
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $slack_mode]
  if {$slack_mode eq "func"} {
    free_scan_enable
  }
  source $rc_script
  set_wire_rc -clock -layer $clock_rc_layer
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set scene [list -scenes $slack_corner]
} else {
  error "endpoint slack: SLACK_PARASITICS is $slack_parasitics, expected signoff or layout"
}

# keep each endpoint's worst slack over the path groups, then the worst endpoints
file mkdir $slack_dir
set file [open $slack_file w]
puts $file [join {mode corner check role slack_ps endpoint} \t]
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $delay {*}$scene -group_path_count $slack_count \
      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack [$path_end check_role]]
    }
  }
  set ends [lrange [lsort -real -index 1 [lmap {pin value} $worst {list $pin [lindex $value 0] [lindex $value 1]}]] \
    0 [expr {$slack_count - 1}]]
  if {[llength $ends] == 0} {
    error "endpoint slack: no $check endpoints in $slack_mode at $slack_corner"
  }
  foreach end $ends {
    lassign $end pin slack role
    puts $file [join [list $slack_mode $slack_corner $check $role [format %.3f $slack] $pin] \t]
  }
  lassign [lindex $ends 0] pin slack
  puts [format "endpoint slack: %s %s %s on %s parasitics, worst %+.1f ps at %s, %d endpoints" \
    $slack_mode $slack_corner $check $slack_parasitics $slack $pin [llength $ends]]
}
close $file
puts "endpoint slack: $slack_file written"
