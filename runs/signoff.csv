name,figure,value
bsdet,bench_cycles_per_vector,56
bsdet,bench_fifo_peak,126
bsdet,bench_lane_stalls,0
bsdet,bench_lanes,4
bsdet,bench_window_end_ns,125368
bsdet,bench_window_start_ns,30978.4
bsdet,cell_area_um2,17807.5
bsdet,core_area_um2,82887.3
bsdet,die_area_um2,85549
bsdet,excepted_endpoints,796
bsdet,exceptions,38
bsdet,hold_slack_ns,0.008156
bsdet,lane_cycles_per_vector,224
bsdet,max_delays_ns,0.6779
bsdet,period_ns,0.6779
bsdet,power_mw,235.832
bsdet,setup_slack_ns,0.014927
bsdet,synth_cells,90288
bsdet,timed_endpoints,109314
bsdet,wire_length_um,1.46978e+06
bsdet_strip,bench_cycles_per_vector,56
bsdet_strip,bench_fifo_peak,126
bsdet_strip,bench_lane_stalls,0
bsdet_strip,bench_lanes,4
bsdet_strip,bench_window_end_ns,125368
bsdet_strip,bench_window_start_ns,30978.4
bsdet_strip,cell_area_um2,17913.6
bsdet_strip,core_area_um2,78577.2
bsdet_strip,die_area_um2,81193.4
bsdet_strip,excepted_endpoints,796
bsdet_strip,exceptions,38
bsdet_strip,hold_slack_ns,0.007509
bsdet_strip,lane_cycles_per_vector,224
bsdet_strip,max_delays_ns,0.6779
bsdet_strip,period_ns,0.6779
bsdet_strip,power_mw,237.4
bsdet_strip,setup_slack_ns,0.002432
bsdet_strip,synth_cells,109786
bsdet_strip,timed_endpoints,109314
bsdet_strip,wire_length_um,1.46849e+06
