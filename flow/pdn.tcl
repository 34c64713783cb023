# Power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_db $pdn_in
set block [ord::get_db_block]

# connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Over columns B and C the M6 straps stand four times further apart, so that
# the lanes' buses to the tracker side find free M6 tracks. The core grid runs
# up to the banks' edges, because with a halo its M5 straps stopped short of
# the first rail above a stack and left that row without vias.
set free_banks {}
foreach column $m6_free_columns {
  foreach bank [column_banks $column] {
    lappend free_banks [string map {. \\. [ \\[ ] \\]} [[find_bank $bank] getName]]
  }
}
if {[llength $free_banks] > 0} {
  define_pdn_grid -name sparse_m6 -voltage_domains CORE -macro \
    -instances $free_banks -halo $macro_grid_halo
  add_pdn_stripe -grid sparse_m6 -layer M5 {*}[dict_options $strap_m5_macro]
  add_pdn_stripe -grid sparse_m6 -layer M6 {*}[dict_options [dict replace $strap_m6 pitch $strap_m6_sparse_pitch]]
  add_pdn_connect -grid sparse_m6 -layers {M4 M5}
  add_pdn_connect -grid sparse_m6 -layers {M5 M6}
  add_pdn_connect -grid sparse_m6 -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

# The analysis puts a register file's whole current into one node of a thin
# M4 pin, so its straps stand twice as dense to give that pin more vias.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells $register_file_master -halo $macro_grid_halo
add_pdn_stripe -grid register_files -layer M5 {*}[dict_options $strap_m5_register_file]
add_pdn_stripe -grid register_files -layer M6 {*}[dict_options $strap_m6_register_file]
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# straps over every other macro, down to its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 {*}[dict_options $strap_m5_macro]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# every supply net must hold together and reach the macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}
set unconnected 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName] $pin is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected macro supply pins are unconnected"
}

write_db $pdn_out
