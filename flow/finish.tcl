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
