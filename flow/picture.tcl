# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Without the GUI the display settings are ignored and the grid covers the
# picture, so a plain session starts a GUI session on this script and waits.
if {![gui::enabled]} {
  if {![info exists ::env(DISPLAY)] && ![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  set script [file normalize [info script]]
  puts "picture: starting openroad -gui on $script"
  if {[catch {exec [info nameofexecutable] -gui -no_init -no_splash -exit $script >@ stdout 2>@ stderr} message]} {
    puts "picture: $message"
    exit 1
  }
  exit 0
}

# read the kit and the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_in

# show macros and blockages over the cell density, without the grid and wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
if {$picture_wires} {
  # show the signal and clock wires instead, without the supply nets
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
}

# mark the crowded global-route cells, when a congestion report is given
if {$picture_markers ne ""} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $picture_markers]
  gui::select_marker_category $markers
}

# highlight the nets of a metal-only change, listed one a line
set highlight [setting PICTURE_HIGHLIGHT ""]
if {$highlight ne ""} {
  set file [open $highlight]
  foreach name [split [string trim [read $file]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $file
}

# Without an explicit area the first image of a session comes out empty.
# The area keeps the base's height, so that the strip revision's picture
# shows the band that it cedes along the north edge.
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {max([$die yMax] / double($scale), $pin_die_height)}]]
file mkdir [file dirname $picture_out]
save_image -area $area -width $picture_width $picture_out
exit
