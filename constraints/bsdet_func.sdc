# Detector slice, functional mode

source /opt/signoff/sdc.tcl

set core_period 677.9
set stream_period 1017.2
set reg_period 5000.0
set crossing_bound $core_period

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_stream -period $stream_period [get_ports clk_stream]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# Their views are typical only, so they take twice the cells' derate.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Hold scan shift off in functional operation, since the tester drives
# scan_en low outside shift.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# core clock: load port, north
set core [at_mean_arrival clk_core]
set load_inputs [get_ports {load_data* load_first load_valid}]
set_input_delay {*}$core -max 305 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 305 [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

# core clock: output stream, east
set det_outputs [get_ports {det_tdata* det_tvalid det_tlast det_tuser}]
set_input_delay {*}$core -max 340 [get_ports det_tready]
set_input_delay {*}$core -min 0 [get_ports det_tready]
set_output_delay {*}$core -max 340 $det_outputs
set_output_delay {*}$core -min 0 $det_outputs

# core clock: scan chains 0 to 13 and the scan enable
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# stream clock: beam stream, west
set stream [at_mean_arrival clk_stream]
set beam_inputs [get_ports {beam_tdata* beam_tvalid beam_tlast beam_tuser*}]
set_input_delay {*}$stream -max 400 $beam_inputs
set_input_delay {*}$stream -min 0 $beam_inputs
set_output_delay {*}$stream -max 400 [get_ports beam_tready]
set_output_delay {*}$stream -min 0 [get_ports beam_tready]

# stream clock: scan chain 14
set_input_delay {*}$stream -max [expr {0.4 * $stream_period}] [get_ports {scan_in[14]}]
set_input_delay {*}$stream -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$stream -max [expr {0.4 * $stream_period}] [get_ports {scan_out[14]}]
set_output_delay {*}$stream -min 0 [get_ports {scan_out[14]}]

# register clock: register port, south
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -max 2000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 2000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# register clock: scan chain 15
set_input_delay {*}$reg -max [expr {0.4 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max [expr {0.4 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# crossings and reset pins, shared with the shift mode
source [file join [file dirname [info script]] bsdet_crossings.sdc]
