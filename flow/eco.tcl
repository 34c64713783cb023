# Metal-only change on the released layers

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set eco_in    [file normalize $env(ECO_IN)]
set eco_patch [file normalize $env(ECO_PATCH)]
set eco_held  [file normalize $env(ECO_HELD)]
set eco_dir   [file normalize $env(ECO_DIR)]
file mkdir $eco_dir/reports

# The change may route only on the lower layers, so that the masks of M5
# and above, the clock trunk's among them, stay those of the release.
set eco_layers [setting ECO_LAYERS M2-M4]

read_slow_corner
read_db $eco_in
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_thread_count $route_threads

# reconnect one pin, and note both nets as touched, the old one as cut
set eco_touched {}
set eco_cut {}
proc eco_connect {inst pin net_name} {
  global block eco_touched eco_cut
  if {$inst eq "NULL"} {
    error "eco: no instance for pin $pin of net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  # spares stand under dont_touch, which the change lifts while it wires them
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_touched [$old getName]
    lappend eco_cut [$old getName]
    set net_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_kept
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend eco_touched $net_name
}

# keep the router's model of the layers from the release
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_route_adjustments

# patch the spares in, then route the touched nets again
global_route -start_incremental
source $eco_patch
# A net that only gains a pin keeps its wire, and the router adds the
# branch, so that its wire on the held layers stays. A net that loses a pin
# is routed anew, and so must have no wire on them.
set eco_touched [lsort -unique $eco_touched]
set eco_cut [lsort -unique $eco_cut]
set destroyed 0
foreach name $eco_cut {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $eco_touched] nets touched, $destroyed wires destroyed"

# The router may move sound wires to make way. Nets with wire on the held
# layers are fixed for the route, and the nets around the change keep to
# the lower layers, the touched ones through a tool hook.
set file [open $eco_held]
set held_names [split [string trim [read $file]] \n]
close $file
foreach name $held_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: held net $name is not in the design"
  }
  if {[lsearch -exact -sorted $eco_touched $name] >= 0} {
    error "eco: touched net $name has wire on the held layers"
  }
  $net setWireType FIXED
}

# the pins' span of each touched net, widened by the router's reach
set margin [dbu [setting ECO_MARGIN 10]]
set boxes {}
foreach name $eco_touched {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
}
set eco_lower_nets $eco_touched
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getWireType] eq "FIXED" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$wire getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend eco_lower_nets [$net getName]
      break
    }
  }
}
set eco_lower_nets [lsort -unique $eco_lower_nets]
puts "eco: [llength $held_names] nets fixed, [llength $eco_lower_nets] around the change on the lower layers"

set eco_routing_hook [setting ECO_ROUTING_HOOK ""]
if {$eco_routing_hook eq ""} {
  error "eco: no routing hook given, so the touched nets could take the held layers"
}
source $eco_routing_hook
global_route -end_incremental

# The detailed router loads the sound wires and routes the touched nets.
# Its layer options are left alone, because a top layer reroutes every net
# with wire above it.
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1
set violations 0
set file [open $eco_dir/reports/eco_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "eco: $violations violations left by the router"

# the held nets go back to routed wire, as the release had them
foreach name $held_names {
  [$block findNet $name] setWireType ROUTED
}

# every touched net with two pins or more must have a wire
foreach name $eco_touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    error "eco: net $name has no wire after detailed routing"
  }
}

# physical cells stay out of the netlist, as in the finish stage
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $physical $eco_dir/final.v
set file [open $eco_dir/touched_nets.txt w]
puts $file [join $eco_touched \n]
close $file
puts "eco: $eco_dir/final.odb, final.def and final.v written"
