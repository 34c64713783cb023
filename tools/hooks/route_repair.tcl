# Timing repair on extracted wires

# repair setup, hold and limits on extracted wires, routing each round again
# Rounds that lose are undone, so the routed design is never left worse.
# -all_gains keeps a round for any gain: without it the strip's rounds of
# layout run 10 ended 1.3 ps above zero, short of the margin.
repair_routed_timing -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
