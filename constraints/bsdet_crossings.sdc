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

# FIFO write pointer, stream to core
set from [get_cells u_ingest.u_pack.write_pointer*]
set to [get_cells u_ingest.write_pointer_sync*.u_sync.stage1*]
# Bound the Gray write pointer into its synchronizers, so that the core sees one bit change at a time.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# FIFO read pointer, core to stream
set from [get_cells u_ingest.u_core.read_pointer*]
set to [get_cells u_ingest.read_pointer_sync*.u_sync.stage1*]
# Bound the Gray read pointer into its synchronizers, so that the stream side sees one bit change at a time.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# FIFO word kinds, stream to core
set from [get_cells u_ingest.u_pack.kinds*]
set to [get_cells u_ingest.u_core.*]
# Bound the kind flops beside the macros into the core side, which reads a word only after its pointer has crossed.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the kind is held until the read pointer passes it.

# FIFO reset region, core hold to stream
set from [get_cells u_ingest.u_region.core_hold*]
set to [get_cells u_ingest.u_region.u_hold_sync.stage1*]
# Bound the core's hold level into its stream-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# FIFO reset region, core region to stream
set from [get_cells u_ingest.u_region.core_region_q*]
set to [get_cells u_ingest.u_region.u_core_region_sync.stage1*]
# Bound the core side's region level into its stream-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# FIFO reset region, stream region to core
set from [get_cells u_ingest.u_region.stream_region_n*]
set to [get_cells u_ingest.u_region.u_region_sync.stage1*]
# Bound the stream side's region level into its core-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# stream reset to core
set from [get_cells u_stream_reset.assert3*]
set to [get_cells u_ingest.u_region.u_stream_reset_sync.stage1*]
# Bound the stream domain's reset into the core-side synchronizer that reports it.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# selection offer, request to stream
set from [get_cells u_loader.select_req*]
set to [get_cells u_ingest.u_select_req_sync.stage1*]
# Bound the loader's request level into its stream-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# selection offer, held words to stream
set from [get_cells {u_loader.select_mask* u_loader.select_slot* u_loader.select_valid*}]
set to [get_cells u_ingest.u_port.*]
# Bound the held selection into the stream port's registers, which read it only under the synchronized request.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the words change only at a load header, never while the stream side can act on the request, and a core reset keeps them.

# selection offer, acknowledge to core
set from [get_cells u_ingest.u_port.select_ack*]
set to [get_cells u_ingest.u_select_ack_sync.stage1*]
# Bound the stream side's acknowledge level into its core-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# selection offer, kept flag to core
set from [get_cells u_ingest.u_port.select_kept*]
set to [get_cells u_ingest.u_select_kept_sync.stage1*]
# Bound the stream side's kept flag into its core-side synchronizer; it changes with the acknowledge, which the core reads a cycle later.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# register access, request to core
set from [get_cells u_regs.u_port.access_req*]
set to [get_cells u_regs.u_req_sync.stage1*]
# Bound the register side's request level into its core-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# register access, held words to core
set from [get_cells {u_regs.u_port.access_write* u_regs.u_port.access_addr* u_regs.u_port.access_wdata*}]
set to [get_cells u_regs.u_core.*]
# Bound the held access into the core's registers, which act on it only under the synchronized request.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the words stay still while the request is high.

# register access, done to register side
set from [get_cells u_regs.u_core.access_done*]
set to [get_cells u_regs.u_done_sync.stage1*]
# Bound the core's done level into its register-side synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the two clocks keep no phase.

# register access, read word to register side
set from [get_cells u_regs.u_core.access_rdata*]
set to [get_cells u_regs.u_port.*]
# Bound the held read word into the port's registers, which take it only under the synchronized done level.
set_max_delay -ignore_clock_latency $crossing_bound -from $from -to $to
set_false_path -hold -from $from -to $to
# Leave hold unchecked, since the word changes only at the edge that raises done, and done stays high through a core reset while the request stands.
