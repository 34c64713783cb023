# Clock arrivals at every sink

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
file mkdir [file dirname $clock_arrivals]

# read the database at both corners
read_both_corners
read_db $clock_db
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set_propagated_clock [all_clocks]

# Placed trees are timed on estimates, a routed database on its global
# routes or on extracted wires. This session writes no database, so the
# extraction leaves the routed one as it was.
set estimate [setting CLOCK_ESTIMATE placement]
if {$estimate eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -$estimate
}

# One line a sink and corner: the early and late arrival of the rising
# clock edge, as the timer sees it, derates included.
set file [open $clock_arrivals.new w]
puts $file "corner\tclock\tkind\tpin\tearly_ps\tlate_ps"
set written 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
foreach clock {clk_core clk_stream clk_reg} {
  set head "($clock ^) r "
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $macros [get_full_name $cell]]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      set kind gate
    } else {
      set kind register
    }
    foreach corner {ss ff} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock arrivals: no $clock rise at [get_full_name $pin] at $corner"
      }
      puts $file [join [list $corner $clock $kind [get_full_name $pin] $early $late] \t]
      incr written
    }
  }
}

# the macros' clock pins, listed whether or not the timer counts them as registers
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    foreach clock {clk_core clk_stream clk_reg} {
      set head "($clock ^) r "
      foreach corner {ss ff} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
          puts $file [join [list $corner $clock macro [get_full_name $pin] $early $late] \t]
          incr written
        }
      }
    }
  }
}
close $file
file rename -force $clock_arrivals.new $clock_arrivals
puts "clock arrivals: $written lines in $clock_arrivals"
