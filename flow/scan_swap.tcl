# Scan flip-flop swap

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_db $scan_swap_in
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins of the plain flip-flops, in every threshold flavour
set twins [dict create]
foreach {plain scan} $scan_swaps {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string first $plain $name] == 0} {
        set flavour [string range $name [string length $plain] end]
        set twin [$db findMaster $scan$flavour]
        if {$twin eq "NULL"} {
          error "scan swap: $name has no scan twin $scan$flavour"
        }
        dict set twins $name $twin
      }
    }
  }
}

# The scan enable comes from its port. Scan inputs are tied low until the
# chains are stitched after placement.
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}
set tie_master [$db findMaster $scan_tie_master]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low_net]
[$tie findITerm L] connect $tie_net

# swap every flip-flop outside the reset synchronizers
set excluded_pattern "^\\\\?([join $scan_excluded |])\[./\]"
set swapped 0
set kept 0
set plain_left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match $scan_clock_gates [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $excluded_pattern $name]} {
    incr kept
    continue
  }
  if {![dict exists $twins [$master getName]]} {
    lappend plain_left "$name ([$master getName])"
    continue
  }

  # The twin has more pins, so the cell is made anew under the same name.
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $kept kept in the reset synchronizers"

# A flip-flop without a scan twin would break a chain.
if {[llength $plain_left] > 0} {
  foreach entry [lrange $plain_left 0 19] {
    puts "scan swap: no scan twin for $entry"
  }
  error "scan swap: [llength $plain_left] flip-flops have no scan twin"
}

write_db $scan_swap_out
