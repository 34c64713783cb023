# Parasitics for timing

source [file join [file dirname [info script]] settings.tcl]

# This session runs in OpenROAD itself, whose extraction sign-off uses. The
# layout tool's own extraction gave 5% more capacitance, placed nearer the
# drivers, and read the worst setup path 18 ps better than sign-off
# (correlation run 1). OpenROAD can't read the layout tool's database, so it
# reads the routed DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $extract_def

# give the cut layers the kit's resistance
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $final_spef]
write_spef $final_spef
puts "extract: $final_spef written from $extract_def"
