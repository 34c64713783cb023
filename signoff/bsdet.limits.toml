# Beamspace detector slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis, per instance
[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram7_256x256 = 5.0, fakeregfile_128x64 = 1.0 }

# every crossing and asynchronous input bounded by one core period
[timing]
max_delay_ns = 0.6779

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_stream"
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# beam stream, west, adjacent front end
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# load port, north, channel estimator
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# output stream, east, decoder across a channel
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# register port, south
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan and other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained throughput: 28 cycles a vector at 8 lanes, scaling inversely with the lanes
[[goal]]
figure = "lane_cycles_per_vector"
value = "bench_cycles_per_vector * bench_lanes"
max = 224

# outline fixed at RTL freeze: twice as wide as high at 58% starting
# utilization, 413.64 um by 206.82 um; the strip revision keeps the width
# and gives its north band to the channel estimator
[[goal]]
figure = "die_width_um"
min = 413.63
max = 413.65

[[goal]]
figure = "die_area_um2"
max = 85560.0
