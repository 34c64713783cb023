# Layout helpers

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Bank names such as u_gram3 may sit at any depth, with . or / between levels.
proc find_bank {bank} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\\\\\])${bank}(\[./\\\\\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bank $bank matches [llength $found] macros, expected exactly one"
  }
  return [lindex $found 0]
}

proc layout_elements {} {
  if {$::gram_layout eq "columns"} {
    return $::layout_columns
  }
  if {$::gram_layout eq "rows"} {
    return $::layout_rows
  }
  error "GRAM_LAYOUT is $::gram_layout, expected columns or rows"
}

proc column_banks {name} {
  foreach element [layout_elements] {
    if {[lindex $element 0] eq "column" && [lindex $element 1] eq $name} {
      return [lindex $element 4]
    }
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc read_slow_corner {} {
  foreach lib $::slow_liberty {
    read_liberty $lib
  }
}

# turn {width 0.12 pitch 5.4} into -width 0.12 -pitch 5.4
proc dict_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}

# SS for setup and FF for hold, in one session
proc read_both_corners {} {
  define_corners ss ff
  foreach lib $::slow_liberty {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_liberty {
    read_liberty -corner ff $lib
  }
}

# The nets of one clock's tree, from the root net through its buffers and
# inverters, and through its clock gates if asked. Macros never hang behind a gate.
proc clock_tree_nets {root {through_gates 0}} {
  set passed {^(BUF|INV|CKINV)}
  if {$through_gates} {
    set passed {^(BUF|INV|CKINV|ICG)}
  }
  set nets {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp $passed [[$inst getMaster] getName]]} {
          set out [output_iterm $inst]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# a net whose loads include a register or gate, not only tree buffers
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# worst slack and failing endpoints of one corner, in ps
proc corner_slack {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst 1e9
  set total 0.0
  foreach path_end $ends {
    set slack [$path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {[llength $ends] == 0} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    set worst [$path_end slack]
  }
  return [list [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $ends]]
}

proc report_corners {stage} {
  foreach corner {ss ff} {
    lassign [corner_slack $corner max] setup_worst setup_total setup_count
    lassign [corner_slack $corner min] hold_worst hold_total hold_count
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps (%d ends), hold WNS %.1f ps TNS %.1f ps (%d ends)" \
      $stage $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
  }
}

# Constrain and time the routed design as sign-off does: on the parasitics
# of its kind of extraction (flow/extract.tcl), with the inputs of a gate
# taken one at a time (a tool hook), and with recovery, removal and clock
# gating checked. The layout tool's own extraction and its inputs that
# switch together read up to 19 ps away from sign-off (correlation run 1).
proc signoff_timing {spef sdc} {
  if {$::timing_hook eq ""} {
    error "signoff timing: no timing hook given, so a gate's inputs that carry one signal would switch together"
  }
  if {![file exists $spef]} {
    error "signoff timing: no parasitics in $spef"
  }
  source $::timing_hook
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Read the parasitics before the constraints, whose port delays take the
  # register nearest the mean clock arrival as their reference. Without
  # them another register was chosen, 1.2 ps earlier at FF.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
}

# cells without taps and fillers, and the SLVT share among them
proc report_vt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}
        || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %d SLVT (%.1f%%)" $stage $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

proc cell_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
      incr cells
    }
  }
  return $cells
}

# a net that clocks registers directly, not clock gates or tree buffers
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

# The functional constraints hold the scan enable at 0, and under that
# constant the repair leaves the slew of its tree unchecked, which sign-off
# still judges at SS. Free it, without timing its paths at the core period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -from [get_ports $::scan_enable_port]
}

# router's model of the layers
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment [join $::signal_layers -] $::route_adjustment
  set_global_routing_layer_adjustment M6 $::route_adjustment_m6_router
  set_global_routing_layer_adjustment M7 $::route_adjustment_m7_router
}

# The router keeps a marker for each gcell edge over capacity, under one
# category. A route that finds none leaves an earlier route's markers, so
# they are cleared before each route that counts.
proc forget_route_congestion {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc route_congestion {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# The core tree's first branch point stands on the trunk at the core's
# centre, or just south of the macro that covers the centre.
proc trunk_branch_y {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_x [[[$block findBTerm $::trunk_clock_port] getBBox] xCenter]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set branch_y $centre_y
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $port_x >= [$box xMin] && $port_x <= [$box xMax]
        && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
      set branch_y [expr {[$box yMin] - [dbu $::trunk_clearance]}]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $port_x >= [$box xMin] && $port_x <= [$box xMax]
        && [$box yMin] < $branch_y} {
      error "clock trunk: [$inst getName] stands on the trunk below its branch point"
    }
  }
  return $branch_y
}

# the trunk's nets, each with the longest wire it may take: every net that
# a trunk cell drives or that drives one
proc trunk_routes {} {
  set routes {}
  foreach net [[ord::get_db_block] getNets] {
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[regexp $::trunk_cell_pattern [[$iterm getInst] getName]]} {
        set trunk 1
      }
    }
    if {!$trunk || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend routes [list [$net getName] [expr {$::trunk_length_slack * [microns $span] + 10.0}]]
  }
  return $routes
}

# The nets of the south and north pins that stand under a macro column
# which reaches the core's edge, or in the gap beside one, each with the
# longest wire it may take.
# They must run along the core margin to the nearest rows, not climb over
# the column, whose wire the block's timing model does not see.
proc edge_port_routes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set covered {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box yMin] <= [$core yMin] + [dbu $::macro_y_step]
        || [$box yMax] >= [$core yMax] - [dbu $::macro_y_step])} {
      lappend covered [list [expr {[$box xMin] - [dbu [expr {2 * $::macro_halo}]]}] \
        [expr {[$box xMax] + [dbu [expr {2 * $::macro_halo}]]}]]
    }
  }
  set routes {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [[$bterm getBBox] xCenter]
    set under 0
    foreach span $covered {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set under 1
      }
    }
    if {!$under} {
      continue
    }
    set xs [list $x]
    set ys [list [[$bterm getBBox] yCenter]]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found item_x item_y
      lappend xs $item_x
      lappend ys $item_y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend routes [list [$net getName] [expr {$::trunk_length_slack * [microns $span] + 10.0}]]
  }
  return $routes
}
