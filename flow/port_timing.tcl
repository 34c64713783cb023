# Port timing of the routed design or of its model

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] views_settings.tcl]
set model [setting PORT_TIMING_MODEL ""]
set work [file normalize [setting PORT_TIMING_DIR $views_work/port_timing]]
file mkdir $work

if {$model eq ""} {
  set side flat
  set table $work/flat_$view_corner.tsv

  # read the routed design with its extracted wires at this corner
  foreach lib [dict get $corner_liberty $view_corner] {
    read_liberty $lib
  }
  read_db $final_odb
  read_spef $views_dir/bsdet_$view_corner.spef

  # Read the functional constraints as the model writer reads them, derates
  # included, but without port drivers and port delays.
  set sdc [copy_constraints $func_sdc $work/$view_corner {^\s*set_(driving_cell|input_delay|output_delay)\s}]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The model keeps no exception that starts at a port, such as the bound
  # on the reset pins, so the flat side times those paths in full too.
  unset_path_exceptions -from [all_inputs -no_clocks]
} else {
  set side model
  set table $work/model_$view_corner.tsv

  # read the abstract and the model
  read_lef $tech_lef
  read_lef $views_dir/bsdet.lef
  read_liberty $model

  # write a top with the block's ports and one instance of the model
  set master [[ord::get_db] findMaster bsdet]
  if {$master eq "NULL"} {
    error "port timing: $views_dir/bsdet.lef has no macro bsdet"
  }
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> name bit]} {
      set name [$mterm getName]
      set bit ""
    }
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend ports $name {*}$bit
  }
  set file [open $work/model_top.v w]
  puts $file "module bsdet_model ([join [dict keys $ports] {, }]);"
  dict for {name bits} $ports {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  puts $file "  bsdet u_block ([join [lmap name [dict keys $ports] {format .%s(%s) $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $work/model_top.v
  link_design bsdet_model

  # Take the clocks, the case analysis and the global derates from the
  # functional SDC view, and leave out every line that names an object inside
  # the block. The derates then act on the model's delay arcs as they would
  # at the chip, while its setup and hold arcs already hold the block's own.
  set file [open $views_dir/bsdet_func.sdc]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -regexp $lines {^(create_clock|set_propagated_clock|set_case_analysis|set_timing_derate)\s}]
  set kept [lsearch -all -inline -not -regexp $kept {get_(cells|pins|nets|lib_cells)|\\$}]
  set file [open $work/model_$view_corner.sdc w]
  puts $file [join $kept \n]
  close $file
  read_sdc $work/model_$view_corner.sdc
}
puts "port timing: $side side at [string toupper $view_corner], [llength [all_inputs -no_clocks]] data inputs, [llength [all_outputs]] outputs, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Time the ports in the same surroundings on both sides, with no clock
# uncertainty, which the chip adds itself. Every input and clock pin gets
# one transition and every output one load, first a sharp edge into the
# 10 fF that the constraints assume, then a slow edge into a heavy load.
set_clock_uncertainty 0 [all_clocks]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set file [open $table w]
puts $file "transition_ps\tload_ff\tclock\tport\tkind\tedge\tps\tat"
set rows 0
foreach {transition load} {20 10 80 40} {
  set_input_transition $transition [all_inputs]
  set_load $load $outputs

  # Launch every data input and capture every output on one clock at a
  # time, at 0 ps from its edge, so that each path starts and ends on the
  # same clock. A setup figure is the data delay less the clock's insertion
  # at the register plus the register's setup time, and a hold figure the
  # other way round, as the model writer counts them. An output figure is
  # the arrival from the clock edge at the block's pin.
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]

    # inputs
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
          set arrival [$path_end data_arrival_time]
          set insertion [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {[$path_end min_max] eq "max"} {
            set kind setup
            set value [expr {$arrival - $insertion + $margin}]
          } else {
            set kind hold
            set value [expr {$insertion - $arrival + $margin}]
          }
          puts $file [join [list $transition $load $clock_name [get_full_name $port] $kind $edge \
            [format %.3f [expr {$value * 1e12}]] [get_full_name [$path_end pin]]] \t]
          incr rows
        }
      }
    }
    unset_input_delay -clock $clock $inputs

    # outputs
    set_output_delay 0 -clock $clock $outputs
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -from $clock -${edge}_to $outputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        set kind [expr {[$path_end min_max] eq "max" ? "output_late" : "output_early"}]
        puts $file [join [list $transition $load $clock_name [get_full_name [$path_end pin]] $kind $edge \
          [format %.3f [expr {[$path_end data_arrival_time] * 1e12}]] [get_full_name [get_property $path_end startpoint]]] \t]
        incr rows
      }
    }
    unset_output_delay -clock $clock $outputs
  }
}
close $file
puts "port timing: $rows figures in $table"
