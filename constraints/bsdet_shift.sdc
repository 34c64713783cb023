# Detector slice, scan shift mode

source /opt/signoff/sdc.tcl

set shift_period 5000.0
set crossing_bound 677.9
set port_budget 2000

# shift clock on every clock port
# Each domain keeps its own clock name, so the crossings between them stay
# bounded as in the functional mode.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_stream -period $shift_period [get_ports clk_stream]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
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

# Hold scan_en high, since every flip-flop on a chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# core clock: load port, output stream, scan chains 0 to 13
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {load_data* load_first load_valid det_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {load_ready det_tdata* det_tvalid det_tlast det_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# stream clock: beam stream, scan chain 14
set stream [at_mean_arrival clk_stream]
set stream_inputs [get_ports {beam_tdata* beam_tvalid beam_tlast beam_tuser* scan_in[14]}]
set stream_outputs [get_ports {beam_tready scan_out[14]}]
set_input_delay {*}$stream -max $port_budget $stream_inputs
set_input_delay {*}$stream -min 0 $stream_inputs
set_output_delay {*}$stream -max $port_budget $stream_outputs
set_output_delay {*}$stream -min 0 $stream_outputs

# register clock: register port, scan chain 15
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$reg -max $port_budget $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max $port_budget $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# crossings and reset pins, shared with the functional mode
source [file join [file dirname [info script]] bsdet_crossings.sdc]
