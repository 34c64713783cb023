# Scan stitching by placement

set block [ord::get_db_block]

# names as the netlist writes them, without the database's escapes
proc plain_name {object} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} [string trimleft [$object getName] "\\"]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers, inverters and clock gates to its
# port. Results are kept by net, since whole trees share their nets.
array set clock_of {}
proc clock_port {net} {
  set name [$net getName]
  if {[info exists ::clock_of($name)]} {
    return $::clock_of($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set ::clock_of($name) [$bterm getName]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan stitch: clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match $::scan_clock_gates $master]} {
    set next [[$inst findITerm CLK] getNet]
  } else {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "scan stitch: clock net $name comes from [plain_name $inst] ($master), which is no buffer or clock gate"
    }
    set next [[lindex $inputs 0] getNet]
  }
  if {$next eq "NULL"} {
    error "scan stitch: the clock input of [plain_name $inst] is open"
  }
  return [set ::clock_of($name) [clock_port $next]]
}

# Scan flip-flops by their masters, in every size, since the placer's
# repair may have resized them.
set scan_masters {}
foreach {plain scan} $scan_swaps {
  regexp {^([A-Z]+)x} $scan -> family
  lappend scan_masters ${family}x*
}
set scan_masters [lsort -unique $scan_masters]
proc is_scan_flop {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::scan_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Falling-edge flops would need their own place in a chain, and the RTL has none.
set flops {}
set excluded_pattern "^([join $scan_excluded |])\[./\]"
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[regexp $excluded_pattern [plain_name $inst]]} {
    error "scan stitch: [plain_name $inst] is a reset synchronizer flop with a scan twin"
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "scan stitch: [plain_name $inst] is clocked on the falling edge"
  }
  lappend flops $inst
}

# sort the flops by clock domain
array set domain_flops {}
foreach {clock count} $scan_domains {
  set domain_flops($clock) {}
}
foreach inst $flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domain_flops($clock)]} {
    error "scan stitch: [plain_name $inst] is clocked by $clock, which has no chain"
  }
  lappend domain_flops($clock) $inst
}

# flops that a net's value reaches through buffers and inverters alone
proc data_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $inst
      }
    } elseif {$depth > 0 && [llength [signal_inputs $inst]] == 1} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[data_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $loads
}

# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it and it drives no other flop.
array set second_stage {}
array set paired {}
foreach inst $flops {
  if {![string match $scan_sync_first_stage [plain_name $inst]]} {
    continue
  }
  set loads [lsort -unique [data_loads [[output_iterm $inst] getNet] 3]]
  if {[llength $loads] != 1} {
    error "scan stitch: synchronizer stage [plain_name $inst] feeds [llength $loads] flops, expected its second stage alone"
  }
  set second_stage([plain_name $inst]) [lindex $loads 0]
  set paired([plain_name [lindex $loads 0]]) 1
}

# Cut each domain by x into chains of equal length, then order each chain in
# strips running north and south, an even number of them, so that both its
# ends lie near the south edge with the scan ports.
proc order_domain {units chains} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set by_x [lsort -real -index 0 $units]
  set groups {}
  set group {}
  set taken 0
  set index 1
  foreach unit $by_x {
    lappend group $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $chains && $taken >= round($index * $total / double($chains))} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  if {[llength $groups] != $chains} {
    error "scan stitch: $total flops cannot fill $chains chains"
  }

  set ordered {}
  foreach group $groups {
    set x0 [lindex [lindex $group 0] 0]
    set x1 [lindex [lindex $group end] 0]
    set strips [expr {max(2, 2 * round(($x1 - $x0) / (2.0 * $::scan_strip_width)))}]
    set width [expr {max(($x1 - $x0) / double($strips), 1e-3)}]
    set keyed {}
    foreach unit $group {
      lassign $unit x y members
      set strip [expr {min($strips - 1, int(($x - $x0) / $width))}]
      set along [expr {$strip % 2 ? -$y : $y}]
      lappend keyed [list $strip $along $members]
    }
    set chain {}
    foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend chain {*}[lindex $unit 2]
    }
    lappend ordered $chain
  }
  return $ordered
}

set chains {}
set chain_clock {}
foreach {clock count} $scan_domains {
  set units {}
  foreach inst $domain_flops($clock) {
    set name [plain_name $inst]
    if {[info exists paired($name)]} {
      continue
    }
    set members [list $inst]
    if {[info exists second_stage($name)]} {
      lappend members $second_stage($name)
    }
    lassign [$inst getLocation] x y
    lappend units [list [microns $x] [microns $y] $members]
  }
  foreach chain [order_domain $units $count] {
    lappend chains $chain
    lappend chain_clock $clock
  }
}

# a scan port, joined to a net of its own
proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $bterm
}

# stitch each chain from its scan input through QN to SI
set old_nets {}
set file [open $scan_chain_list w]
puts $file "# generated by flow/scan_stitch.tcl: chain order instance inversions clock"
set index 0
foreach chain $chains clock $chain_clock {
  set previous [[scan_port $scan_in_port\[$index\]] getNet]
  set inversions 0
  set order 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set output [output_iterm $inst]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block [plain_name $inst]_scan]
      $output connect $net
    }
    set previous [$output getNet]
    if {[[$output getMTerm] getName] eq "QN"} {
      incr inversions
    }
    puts $file "$index $order [plain_name $inst] $inversions $clock"
    incr order
  }

  # The port keeps the buffer that synthesis gave it, now fed by the last flop.
  set out_port [scan_port $scan_out_port\[$index\]]
  set out_net [$out_port getNet]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 1} {
    set buffer_input [lindex [signal_inputs [$driver getInst]] 0]
    if {[$buffer_input getNet] ne "NULL"} {
      lappend old_nets [$buffer_input getNet]
      $buffer_input disconnect
    }
    $buffer_input connect $previous
  } else {
    if {$driver ne "NULL"} {
      lappend old_nets $out_net
    }
    $out_port disconnect
    $out_port connect $previous
  }
  puts [format "scan stitch: chain %2d on %-10s %5d flops, %5d inversions, last %s" \
    $index $clock [llength $chain] $inversions [plain_name [lindex $chain end]]]
  incr index
}
close $file

# remove the tie cells that only the scan inputs and outputs had
set removed 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}

# every scan flop must be on a chain
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != [llength $flops]} {
  error "scan stitch: [llength $flops] scan flops, but $stitched on chains"
}
puts "scan stitch: $stitched flops on [llength $chains] chains, [array size second_stage] synchronizers in pairs, $removed tie cells removed"
puts "scan stitch: chain list $scan_chain_list"
