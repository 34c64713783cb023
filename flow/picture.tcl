# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# read the kit and the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_in

# show cells, macros and blockages, without the power grid and wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# Without an explicit area the first image of a session comes out empty.
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
file mkdir [file dirname $picture_out]
save_image -area $area -width 1200 $picture_out
exit
