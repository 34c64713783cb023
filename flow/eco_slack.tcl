# Slack of the paths that the metal-only change touches

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set slack_db     [file normalize $env(SLACK_DB)]
set slack_corner [setting SLACK_CORNER ss]
set plan         [file normalize $env(ECO_PLAN)]
set out          [file normalize $env(ECO_SLACK)]

# one corner a session, timed as sign-off times it
set corner_liberty [dict create ss $slow_liberty ff $fast_liberty]
foreach lib [dict get $corner_liberty $slack_corner] {
  read_liberty $lib
}
read_db $slack_db
signoff_timing $final_spef $func_sdc

# worst slack of the paths through a pin, or through its instance's output
proc worst {delay pins} {
  set worst ""
  foreach pin $pins {
    if {[llength [get_pins -quiet $pin]] == 0} {
      continue
    }
    foreach path_end [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# every gate of the plan: through its output, and at the pins it took over
set file [open $plan]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set result [open $out w]
puts $result [join {gate spare setup_through setup_sinks hold_through hold_sinks} \t]
foreach row $rows {
  lassign [split $row \t] change gate kind spare master island x y distance output sinks
  set out_pin [expr {$kind eq "flop" ? "$spare/QN" : "$spare/Y"}]
  set sink_pins [expr {$sinks eq "-" ? {} : [lmap pin [split $sinks ,] {string map {[ \\[ ] \\]} $pin}]}]
  set setup_through [expr {$slack_corner eq "ss" ? [worst max [list $out_pin]] : "-"}]
  set setup_sinks [expr {$slack_corner eq "ss" ? [worst max $sink_pins] : "-"}]
  puts $result [join [list $gate $spare $setup_through $setup_sinks [worst min [list $out_pin]] [worst min $sink_pins]] \t]
}
close $result
puts "eco slack: $out written at [string toupper $slack_corner] for $slack_db"
