# Timing repair on extracted wires

# repair setup, hold and limits on extracted wires, routing each round again
# Rounds that lose are undone, so the routed design is never left worse.
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
