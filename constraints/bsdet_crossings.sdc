# Crossings and reset pins

# core reset pin
set capture [get_cells {u_core_reset.capture1* u_core_reset.capture2*}]
# Bound the pin to the capture stages, which clear at once and release on the core clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_core_n] -to $capture
set_false_path -hold -from [get_ports rst_core_n] -to $capture
# Leave removal unchecked, since the release may fall anywhere in the cycle.

# stream reset pin
set capture [get_cells {u_stream_reset.capture1* u_stream_reset.capture2*}]
# Bound the pin to the capture stages, which clear at once and release on the stream clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_stream_n] -to $capture
set_false_path -hold -from [get_ports rst_stream_n] -to $capture
# Leave removal unchecked, since the release may fall anywhere in the cycle.

# register reset pin
set capture [get_cells {u_reg_reset.capture1* u_reg_reset.capture2*}]
# Bound the pin to the capture stages, which clear at once and release on the register clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_reg_n] -to $capture
set_false_path -hold -from [get_ports rst_reg_n] -to $capture
# Leave removal unchecked, since the release may fall anywhere in the cycle.
