# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
file mkdir $layout_dir $report_dir

# read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_corner
read_verilog $floorplan_in
link_design $top_module
set block [ord::get_db_block]

# Take a buffer out and hang its loads on the net that fed it.
proc remove_buffer {buffer} {
  set feed NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set net [[output_iterm $buffer] getNet]
  if {[llength [$net getBTerms]] > 0} {
    error "floorplan: buffer [$buffer getName] drives a port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The strip revision takes the base's clock trees and hold buffers out of
# its routed netlist, since the shorter core gets trees of its own and the
# hold repair then pads for those trees' skew.
if {$revision eq "bsdet_strip"} {
  set tree_buffers {}
  foreach port {clk_core clk_stream clk_reg} {
    foreach net [clock_tree_nets [[$block findBTerm $port] getNet] 1] {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[regexp {^(INV|CKINV)} $master]} {
          error "floorplan: inverter [[$iterm getInst] getName] in the $port tree"
        }
        if {[regexp {^BUF} $master]} {
          lappend tree_buffers [$iterm getInst]
        }
      }
    }
  }
  foreach buffer $tree_buffers {
    remove_buffer $buffer
  }
  puts "floorplan: [llength $tree_buffers] clock tree buffers of the base removed"

  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      # a buffer that drives a port stays: its port keeps its driver
      set drives_port 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getBTerms]] > 0} {
          set drives_port 1
        }
      }
      if {!$drives_port} {
        lappend hold_buffers $inst
      }
    }
  }
  foreach buffer $hold_buffers {
    remove_buffer $buffer
  }
  puts "floorplan: [llength $hold_buffers] hold buffers of the base removed"
}

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Flat synthesis names only the registers after their unit, so give every other
# cell the unit of the first register found behind it.
set driver [dict create]
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set driver [[$iterm getNet] getName] $inst
    }
  }
  set name [string trimleft [$inst getName] "\\"]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    dict set owner $name $unit
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $owner [string trimleft [$inst getName] "\\"]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net_name [[$iterm getNet] getName]
      if {![dict exists $driver $net_name]} {
        continue
      }
      set driver_inst [dict get $driver $net_name]
      set driver_name [string trimleft [$driver_inst getName] "\\"]
      if {![dict exists $owner $driver_name] && ![[$driver_inst getMaster] isBlock]} {
        dict set owner $driver_name $unit
        lappend next $driver_inst
      }
    }
  }
  set frontier $next
}
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string trimleft [$inst getName] "\\"]
  if {[$master isBlock] || ![dict exists $owner $name]} {
    continue
  }
  set unit [dict get $owner $name]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# The strip revision shares the width by the base's unit areas, so that its
# bands and channels are the base's.
if {$revision eq "bsdet_strip"} {
  array unset unit_area
  set file [open $base_layout_dir/reports/floorplan.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^unit (\S+) +([0-9.]+) um2$} $line -> unit area]} {
      set unit_area($unit) $area
    }
  }
  close $file
  if {[array size unit_area] == 0} {
    error "floorplan: no unit areas in $base_layout_dir/reports/floorplan.rpt"
  }
}

# take the outline frozen with the RTL
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [microns [$row_site getWidth]]
set m $core_margin
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$die_width - $m}]
set core_y1 [expr {$die_height - $m}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

# A netlist that no longer fits the frozen outline at its utilization needs a new derivation.
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "floorplan: utilization %.2f%% is off the frozen outline's %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $track_script

# size the macro columns, channels and rows
set elements [layout_elements]
set count [llength $elements]
set fixed_width 0.0
set flexible {}
for {set i 0} {$i < $count} {incr i} {
  set element [lindex $elements $i]
  set kind [lindex $element 0]
  set halo_sides [expr {2 - ($i == 0) - ($i == $count - 1)}]
  switch $kind {
    column {
      set macro_width 0.0
      foreach bank [lindex $element 4] {
        set bank_width [microns [[[find_bank $bank] getMaster] getWidth]]
        set macro_width [expr {max($macro_width, $bank_width)}]
      }
      set span($i) [expr {$macro_width + $halo_sides * $macro_halo}]
      set fixed_width [expr {$fixed_width + $span($i)}]
    }
    channel {
      set span($i) [lindex $element 2]
      set fixed_width [expr {$fixed_width + $span($i)}]
    }
    band {
      set weight($i) 0.0
      foreach unit [lindex $element 2] {
        if {[info exists unit_area($unit)]} {
          set weight($i) [expr {$weight($i) + $unit_area($unit)}]
        }
      }
      set least($i) $band_min_width
      if {[llength $element] > 3} {
        set least($i) [expr {max($least($i), [lindex $element 3])}]
      }
      lappend flexible $i
    }
    rows {
      set weight($i) 0.0
      foreach unit [lindex $element 4] {
        if {[info exists unit_area($unit)]} {
          set weight($i) [expr {$weight($i) + $unit_area($unit)}]
        }
      }
      set least($i) 0.0
      foreach row [lrange $element 2 3] {
        set row_width [expr {$halo_sides * $macro_halo}]
        set index 0
        foreach bank $row {
          set row_width [expr {$row_width + [microns [[[find_bank $bank] getMaster] getWidth]]}]
          if {$index > 0} {
            set row_width [expr {$row_width + ($index % 2 ? 2.0 * $macro_halo : $rows_channel_min_width)}]
          }
          incr index
        }
        set least($i) [expr {max($least($i), $row_width)}]
      }
      lappend flexible $i
    }
    default {
      error "unknown floorplan element $kind"
    }
  }
}

# Share the width left by area, but give no band less than its least width.
set free_width [expr {$core_width - $fixed_width}]
set open $flexible
while {[llength $open] > 0} {
  set total 0.0
  foreach i $open {
    set total [expr {$total + $weight($i)}]
  }
  set short {}
  foreach i $open {
    set share [expr {$total > 0 ? $free_width * $weight($i) / $total : $free_width / [llength $open]}]
    if {$share < $least($i)} {
      lappend short $i
    }
    set span($i) $share
  }
  if {[llength $short] == 0} {
    break
  }
  foreach i $short {
    set span($i) $least($i)
    set free_width [expr {$free_width - $least($i)}]
    set open [lsearch -all -inline -not -exact $open $i]
  }
}
if {$free_width < 0} {
  error "floorplan: the columns need [format %.1f [expr {-$free_width}]] um more than the core width"
}

# place one macro on the site grid, with its pins on the M4 tracks
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
proc place_bank {bank x y orient} {
  set inst [find_bank $bank]
  set grid_x [dbu $::site_width]
  set grid_y $::m4_pitch
  set x_dbu [expr {round([dbu $x] / double($grid_x)) * $grid_x}]
  set y_dbu [expr {int(floor([dbu $y] / double($grid_y))) * $grid_y}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  return $inst
}

proc stack_height {banks} {
  set height 0.0
  foreach bank $banks {
    set height [expr {$height + [microns [[[find_bank $bank] getMaster] getHeight]]}]
  }
  return $height
}

# place the elements from west to east
set x $core_x0
set channels {}
set report {}
for {set i 0} {$i < $count} {incr i} {
  set element [lindex $elements $i]
  set kind [lindex $element 0]
  set name [lindex $element 1]
  set left_halo [expr {$i == 0 ? 0.0 : $macro_halo}]
  set x_end [expr {$x + $span($i)}]
  set element_x0($name) $x
  set element_x1($name) $x_end
  lappend report [format "%-8s %-12s x %8.3f to %8.3f (%6.2f um)" $kind $name $x $x_end $span($i)]

  if {$kind eq "column"} {
    set orient [lindex $element 2]
    set banks [lindex $element 4]
    set height [stack_height $banks]
    if {$height > $max_stack_height + 1e-6} {
      error "column $name is $height um tall, over $max_stack_height um"
    }
    set height [expr {$height + ([llength $banks] - 1) * $macro_stack_gap}]
    if {[lindex $element 3] eq "south"} {
      set y $core_y0
    } else {
      set y [expr {round(($core_y0 + ($core_height - $height) / 2.0) / $macro_y_step) * $macro_y_step}]
    }
    set stack_y0($name) $y
    foreach bank $banks {
      set inst [place_bank $bank [expr {$x + $left_halo}] $y $orient]
      set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_stack_gap}]
    }
    set stack_y1($name) [expr {$y - $macro_stack_gap}]
  }

  if {$kind eq "channel"} {
    lappend channels [list $x $x_end $i]
  }

  # Rows stand flush with the south and north core edges.
  if {$kind eq "rows"} {
    foreach row [lrange $element 2 3] side {south north} {
      set macro_width 0.0
      foreach bank $row {
        set macro_width [expr {$macro_width + [microns [[[find_bank $bank] getMaster] getWidth]]}]
      }
      set pairs [expr {[llength $row] / 2}]
      set gaps [expr {([llength $row] - 1) / 2}]
      set right_halo [expr {$i == $count - 1 ? 0.0 : $macro_halo}]
      set channel_width [expr {($span($i) - $left_halo - $right_halo - $macro_width - $pairs * 2.0 * $macro_halo) / max($gaps, 1)}]
      set bank_x [expr {$x + $left_halo}]
      set index 0
      foreach bank $row {
        set height [microns [[[find_bank $bank] getMaster] getHeight]]
        set y [expr {$side eq "south" ? $core_y0 : $core_y1 - $height}]
        set inst [place_bank $bank $bank_x $y [expr {$index % 2 ? "MY" : "R0"}]]
        set bank_x [expr {$bank_x + [microns [[$inst getMaster] getWidth]]}]
        if {$index % 2} {
          lappend channels [list $bank_x [expr {$bank_x + $channel_width}] $side $y [expr {$y + $height}]]
          set bank_x [expr {$bank_x + $channel_width}]
        } else {
          set bank_x [expr {$bank_x + 2.0 * $macro_halo}]
        }
        incr index
      }
      lappend report [format "         %-12s pin channels %.2f um" $side $channel_width]
    }
  }
  set x $x_end
}

# The strip revision keeps every bank where the base placed it, since each
# column still fits the shorter core, and the base routed clean with its
# pins in those places against the same grid.
if {$revision eq "bsdet_strip"} {
  set file [open $layout_dir/strip_macros.txt]
  set kept 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "floorplan: the base's macro $name ($master) is not in the netlist"
    }
    set want [dict get {N R0 FN MY} $orient]
    if {[$inst getOrient] ne $want} {
      error "floorplan: $name is [$inst getOrient] here and $want in the base"
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[microns [[$inst getBBox] yMax]] > $core_y1 + 1e-6} {
      error "floorplan: $name at the base's place reaches above the core"
    }
    incr kept
  }
  close $file
  puts "floorplan: $kept macros at the base's places"
}

# Partial blockages over the pin channels keep room for the macro pins' wires.
foreach channel $channels {
  lassign $channel x0 x1 where y0 y1
  if {$where ne "south" && $where ne "north"} {
    set west [lindex [lindex $elements [expr {$where - 1}]] 1]
    set east [lindex [lindex $elements [expr {$where + 1}]] 1]
    set y0 [expr {min($stack_y0($west), $stack_y0($east))}]
    set y1 [expr {max($stack_y1($west), $stack_y1($east))}]
  }
  set x0 [expr {$x0 + $macro_halo}]
  set x1 [expr {$x1 - $macro_halo}]
  if {$x1 - $x0 >= $row_min_width} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_max_density
  }
}

# Cut the rows around the macros and place the taps. Row pieces too short for
# a tap of their own, as in narrow pin channels, are dropped.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# Rows without a tap would leave cells beyond the kit's distance, so remove them.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend taps_by_row $tap_y $tap_x
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap_x [dict get $taps_by_row [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: removed $removed rows without a tap"

# place the pins in bus order
proc edge_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set bus {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        if {$base eq $pattern} {
          lappend bus [list $index $name]
        }
      } elseif {$name eq $pattern} {
        lappend bus [list 0 $name]
      }
    }
    if {[llength $bus] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $bus] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

proc snap_to_track {layer value vertical} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# spread pins evenly over a span of an edge
proc spread_pins {ports layer edge low high} {
  set vertical [expr {$edge in {north south}}]
  set pitch [expr {($high - $low) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set along [snap_to_track $layer [expr {$low + ($index + 0.5) * $pitch}] $vertical]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

if {$revision eq "bsdet"} {
  set side_top [expr {(1.0 - $strip_fraction) * $pin_die_height - $pin_corner_keepout}]
  spread_pins [edge_ports [dict get $pin_edges west]] $pin_layer_horizontal west $pin_corner_keepout $side_top
  spread_pins [edge_ports [dict get $pin_edges east]] $pin_layer_horizontal east $pin_corner_keepout $side_top
  spread_pins [edge_ports [dict get $pin_edges north]] $pin_layer_vertical north {*}$north_pin_span

  # The south pins keep a fixed pitch around the core clock at the middle.
  set south [edge_ports [dict get $pin_edges south]]
  set anchor [lsearch -exact $south $south_pin_anchor]
  set middle [expr {$die_width / 2.0}]
  set south_low [expr {$middle - ($anchor + 0.5) * $south_pin_pitch}]
  set south_high [expr {$south_low + [llength $south] * $south_pin_pitch}]
  if {$south_low < $pin_corner_keepout || $south_high > $die_width - $pin_corner_keepout} {
    error "south pins do not fit at a pitch of $south_pin_pitch um"
  }
  spread_pins $south $pin_layer_vertical south $south_low $south_high
}

# The strip revision takes the base's pin shapes, with the north ones moved
# south by the band (scripts/strip_pins.py).
if {$revision eq "bsdet_strip"} {
  set file [open $layout_dir/strip_pins.txt]
  set copied 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the base's pin $name is no port of the netlist"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    incr copied
  }
  close $file
  puts "floorplan: $copied pins copied from the base"
}

# every port needs a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] is on no edge"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced ports have no place"
}

# report and save
set file [open $report_dir/floorplan.rpt w]
puts $file "layout $gram_layout"
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $file [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area [expr {100.0 * $utilization}]]
foreach line $report {
  puts $file $line
}
foreach unit [lsort [array names unit_area]] {
  puts $file [format "unit %-16s %9.1f um2" $unit $unit_area($unit)]
}
close $file
puts [join $report \n]

write_db $floorplan_out
write_def $floorplan_def
