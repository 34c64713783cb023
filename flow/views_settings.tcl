# Hand-off view settings

set views_dir [file normalize [setting VIEWS_DIR $project_root/build/views]]
set views_work [file normalize [setting VIEWS_WORK $project_root/build/views_work]]
set view_corner [setting VIEW_CORNER ss]
set view_mode [setting VIEW_MODE func]
set extraction_rules $platform_dir/rcx_patterns.rules

# constraints of each mode
set mode_sdc [dict create \
  func $func_sdc \
  shift [setting SHIFT_SDC $project_root/constraints/bsdet_shift.sdc]]

# typical corner, TT 0.7 V 25 C, with the same macro views
set typical_liberty {}
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    lappend typical_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_TT_nldm_*.lib*]
  }
  lappend typical_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeregfile_128x64} {
  lappend typical_liberty $platform_dir/lib/NLDM/$macro.lib
}

set corner_liberty [dict create ss $slow_liberty tt $typical_liberty ff $fast_liberty]

# Copy the constraint files beside sdc into folder, without the commands
# that drop matches, and give the copy of sdc.
proc copy_constraints {sdc folder drop} {
  file mkdir $folder
  foreach source [glob [file dirname $sdc]/*.sdc] {
    set file [open $source]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines $drop]
    puts "[file tail $source] loses [expr {[llength $lines] - [llength $kept]}] lines"
    set file [open $folder/[file tail $source] w]
    puts -nonewline $file [join $kept \n]
    close $file
  }
  return $folder/[file tail $sdc]
}

# Start a written view with a line that names the flow script that made it.
# A one-line comment that the writer put first, naming itself, makes way.
proc label_view {path opening closing text} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set first [lindex $lines 0]
  if {[string match "${opening}*${closing}" $first] && [string match -nocase *generated* $first]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts $file [string trimright "$opening $text $closing"]
  puts $file [join $lines \n]
  close $file
}
