# LEF abstract

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_settings.tcl]
file mkdir $views_dir

read_db $final_odb
set block [ord::get_db_block]

# the supply pins must be the straps of the top grid layer alone
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "abstract: the block has no $net pin"
  }
  set straps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $supply_pin_layer} {
        error "abstract: $net has a pin shape on $layer, expected $supply_pin_layer only"
      }
      incr straps
    }
  }
  puts "abstract: $net pin has $straps straps on $supply_pin_layer"
}

# Block every layer in use over the whole die, so that the chip routes
# nothing over the block below its own grid.
set lef $views_dir/bsdet.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract: $lef written"
