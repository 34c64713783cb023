# Core clock bands

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set bands_dir [file normalize [setting CLOCK_BANDS $report_dir/clock_bands]]
file mkdir $bands_dir

# read the database at both corners, set up as the tree stage was
read_both_corners
read_db $clock_db
set block [ord::get_db_block]
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$clock_trunk_hook ne ""} {
  source $clock_trunk_hook
}
set_propagated_clock [all_clocks]

# Time the trees on the same wires as the stage that wrote the database.
# An estimate writes every net's parasitics, one file a corner, and the
# extraction only the clock nets', at the end.
set estimate [setting CLOCK_ESTIMATE placement]
puts "clock bands: [file tail $clock_db] on $estimate wires"
if {$estimate eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$estimate eq "placement"} {
  estimate_parasitics -placement -spef_file $bands_dir/wires.spef
} elseif {$estimate eq "global_routing"} {
  estimate_parasitics -global_routing -spef_file $bands_dir/wires.spef
} else {
  error "clock bands: CLOCK_ESTIMATE is $estimate, expected placement, global_routing or extraction"
}

# walk the core tree from its pin, through buffers, inverters and gates
set passed {^(BUF|INV|CKINV|ICG)}
set root [[$block findBTerm $trunk_clock_port] getNet]
set tree_nets {}
set upper [dict create [$root getName] {}]
set driver [dict create [$root getName] {}]
set children [dict create]
set sinks {}
set frontier [list $root]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
    dict set children [$net getName] {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set out [output_iterm $inst]
      if {[regexp $passed [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        set below [$out getNet]
        dict set upper [$below getName] [$net getName]
        dict set driver [$below getName] [$inst getName]
        dict lappend children [$net getName] [$below getName]
        lappend next $below
      } else {
        lappend sinks [list [$net getName] $iterm]
      }
    }
  }
  set frontier $next
}
puts "clock bands: $trunk_clock_port tree of [llength $tree_nets] nets and [llength $sinks] sinks"

# find the band buffers, then label each net by the bands that it serves
set bands {}
foreach inst [$block getInsts] {
  if {[regexp {^clkband_(.+)$} [$inst getName] -> name] && ![regexp {_repeat[0-9]+$} $name]} {
    lappend bands [list $name $inst]
  }
}
if {[llength $bands] == 0} {
  error "clock bands: no band buffers (clkband_NAME) in [file tail $clock_db]"
}
set bands [lsort -index 0 $bands]
set label [dict create]
set served [dict create]
foreach band $bands {
  lassign $band name inst
  set start [[output_iterm $inst] getNet]
  set stack [list [$start getName]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack net_name]
    dict set label $net_name tree:$name
    lappend stack {*}[dict get $children $net_name]
  }
  set net_name [[[$inst findITerm A] getNet] getName]
  while {$net_name ne ""} {
    dict lappend served $net_name $name
    set net_name [dict get $upper $net_name]
  }
}
foreach net $tree_nets {
  set net_name [$net getName]
  if {[dict exists $label $net_name]} {
    continue
  }
  if {![dict exists $served $net_name]} {
    dict set label $net_name other
  } elseif {[llength [dict get $served $net_name]] == [llength $bands]} {
    dict set label $net_name trunk
  } elseif {[llength [dict get $served $net_name]] == 1} {
    dict set label $net_name line:[dict get $served $net_name]
  } else {
    dict set label $net_name shared:[join [dict get $served $net_name] +]
  }
}

# late and early rising arrival of the clock at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($::trunk_clock_port ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock bands: no $::trunk_clock_port rise at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Count wire by layer from the drawn shapes, each at its centre line, and
# vias by cut layer. A net without drawn wire counts none.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]]} {
    lappend routing_layers [$layer getName]
  }
}
set cut_names {}
for {set index 1} {$index < [llength $routing_layers]} {incr index} {
  lappend cut_names [lindex $routing_layers [expr {$index - 1}]]-[lindex $routing_layers $index]
}
proc wire_figures {net} {
  set lengths [dict create]
  foreach layer $::routing_layers {
    dict set lengths $layer 0
  }
  set vias [dict create]
  foreach cut $::cut_names {
    dict set vias $cut 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      } else {
        set dx [$shape getDX]
        set dy [$shape getDY]
        dict set lengths [[$shape getTechLayer] getName] \
          [expr {[dict get $lengths [[$shape getTechLayer] getName]] + max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return [list $lengths $vias]
}

# bounding box of a net's pins, in um
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# write one line a clock net
set file [open $bands_dir/nets.tsv.new w]
puts $file [join [concat {net label driver master driver_x_um driver_y_um pins span_um wire_cap_ss} \
  [lmap layer $routing_layers {set layer}] [lmap cut $cut_names {set cut}]] \t]
foreach net $tree_nets {
  set net_name [$net getName]
  set driver_name [dict get $driver $net_name]
  if {$driver_name eq ""} {
    set master port
    set box [[lindex [$net getBTerms] 0] getBBox]
    set location [list [$box xCenter] [$box yCenter]]
  } else {
    set master [[[$block findInst $driver_name] getMaster] getName]
    set location [[$block findInst $driver_name] getLocation]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  with_output_to_variable text [list report_net -scene ss -digits 3 [sta::find_net $net_name]]
  if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> wire_cap]} {
    error "clock bands: no wire capacitance reported for $net_name"
  }
  lassign [wire_figures $net] lengths vias
  puts $file [join [concat [list $net_name [dict get $label $net_name] [expr {$driver_name eq "" ? $trunk_clock_port : $driver_name}] \
    $master [format %.2f [microns [lindex $location 0]]] [format %.2f [microns [lindex $location 1]]] \
    $pins [format %.3f [pin_span $net]] $wire_cap] \
    [lmap layer $routing_layers {format %.3f [microns [dict get $lengths $layer]]}] \
    [lmap cut $cut_names {dict get $vias $cut}]] \t]
}
close $file
file rename -force $bands_dir/nets.tsv.new $bands_dir/nets.tsv
puts "clock bands: [llength $tree_nets] nets in $bands_dir/nets.tsv"

# Write each band's path from the pin to its band buffer, one line a net
# on it, with the arrivals at the net's driver and at the load on the path.
set file [open $bands_dir/paths.tsv.new w]
puts $file [join {band step net label driver load load_x_um load_y_um ss_driver_ps ss_load_ps ff_driver_ps ff_load_ps} \t]
foreach band $bands {
  lassign $band name inst
  set path {}
  set load_inst $inst
  set net_name [[[$inst findITerm A] getNet] getName]
  while {$net_name ne ""} {
    set path [linsert $path 0 [list $net_name $load_inst]]
    set driver_name [dict get $driver $net_name]
    if {$driver_name ne ""} {
      set load_inst [$block findInst $driver_name]
    }
    set net_name [dict get $upper $net_name]
  }
  set step 0
  foreach hop $path {
    lassign $hop net_name load_inst
    set driver_name [dict get $driver $net_name]
    set load_pin [sta::find_pin [$load_inst getName]/A]
    set arrivals {}
    foreach corner {ss ff} {
      if {$driver_name eq ""} {
        set at_driver [lindex [clock_arrival [get_ports $trunk_clock_port] $corner] 1]
      } else {
        set at_driver [lindex [clock_arrival [sta::find_pin $driver_name/[[[output_iterm [$block findInst $driver_name]] getMTerm] getName]] $corner] 1]
      }
      lappend arrivals $at_driver [lindex [clock_arrival $load_pin $corner] 1]
    }
    lassign [$load_inst getLocation] x y
    lassign $arrivals ss_driver ss_load ff_driver ff_load
    puts $file [join [list $name $step $net_name [dict get $label $net_name] \
      [expr {$driver_name eq "" ? $trunk_clock_port : $driver_name}] [$load_inst getName] \
      [format %.2f [microns $x]] [format %.2f [microns $y]] $ss_driver $ss_load $ff_driver $ff_load] \t]
    incr step
  }
}
close $file
file rename -force $bands_dir/paths.tsv.new $bands_dir/paths.tsv
puts "clock bands: [llength $bands] band paths in $bands_dir/paths.tsv"

# write one line a sink, registers and macro clock pins as the clock check counts them
set register_pins [dict create]
foreach pin [all_registers -clock $trunk_clock_port -clock_pins] {
  dict set register_pins $pin 1
}
set file [open $bands_dir/sinks.tsv.new w]
puts $file [join {pin label kind ss_early_ps ss_late_ps ff_early_ps ff_late_ps} \t]
set counts [dict create]
foreach sink $sinks {
  lassign $sink net_name iterm
  set inst [$iterm getInst]
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $register_pins $pin]} {
    set kind register
  } else {
    set kind other
  }
  dict incr counts $kind
  puts $file [join [concat [list [get_full_name $pin] [dict get $label $net_name] $kind] \
    [clock_arrival $pin ss] [clock_arrival $pin ff]] \t]
}
close $file
file rename -force $bands_dir/sinks.tsv.new $bands_dir/sinks.tsv
puts "clock bands: sinks [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }] in $bands_dir/sinks.tsv"

# Count global routes by layer too, since they are not drawn shapes.
if {$estimate eq "global_routing"} {
  report_wire_length -net [lmap net $tree_nets {$net getName}] -global_route -verbose \
    -file $bands_dir/global_routes.csv
}

# keep the extracted clock nets' parasitics beside the tables
if {$estimate eq "extraction"} {
  write_spef -nets [lmap net $tree_nets {sta::find_net [$net getName]}] $bands_dir/wires.spef
}
puts "clock bands: done"
