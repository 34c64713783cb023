# Final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_slow_corner
read_db $finish_in
set block [ord::get_db_block]

# every cell must stand legally and join both supplies
check_placement -verbose
set unpowered 0
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "finish: $unpowered supply pins are on no net"
}

# The strip revision's M7 supply straps run on through the core margin to
# the die's north edge, where the chip's M8 VSS strap at y = 196.56 um
# overlaps the die by 0.53 um, so that this strap also feeds the channel
# above the macro columns. The margin holds no M7 signal wire.
if {$supply_straps_to_die_edge} {
  set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
  set core_top [[$block getCoreArea] yMax]
  set die_top [[$block getDieArea] yMax]
  set reach [dbu 0.1]
  set extended 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && abs([$box yMax] - $core_top) <= $reach} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $die_top STRIPE
          odb::dbSBox_destroy $box
          incr extended
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $layer && abs([$box yMax] - $core_top) <= $reach} {
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] $die_top
            odb::dbBox_destroy $box
          }
        }
      }
    }
  }
  puts "finish: $extended M7 supply straps run on to the die's north edge"
  if {$extended != 76} {
    error "finish: $extended M7 supply straps extended, expected 76"
  }
}

# The netlist leaves out the cells that have no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

report_vt_share finish
write_db $final_odb
write_def $final_def
write_verilog -remove_cells $physical $final_netlist
puts "finish: [cell_count] cells, $final_def and $final_netlist written"
