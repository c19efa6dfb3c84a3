# tre_engine functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1241.2 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 37 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Functional mode: scan shift and the clock gates' test enable are off. Without this, scan_en would be
# timed at the core period into the scan enable of every flip-flop.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# West edge: ack lanes
set ack_inputs [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*]}]
set_input_delay {*}$core_arrival -max 807 $ack_inputs
set_input_delay {*}$core_arrival -min 0 $ack_inputs
set_output_delay {*}$core_arrival -max 807 [get_ports {ack0_ready ack1_ready}]
set_output_delay {*}$core_arrival -min 0 [get_ports {ack0_ready ack1_ready}]

# East edge: release descriptors and time base
set_output_delay {*}$core_arrival -max 560 [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {rel_valid rel_data[*]}]
set_input_delay {*}$core_arrival -max 500 [get_ports {timebase[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {timebase[*]}]

# North edge: flow commands
set_input_delay {*}$core_arrival -max 500 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_arrival -max 500 [get_ports cmd_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cmd_ready]

# North edge: test ports; chain 7 is on the ring clock
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 500 $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set_output_delay {*}$core_arrival -max 500 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]

# North edge: register ring
set_input_delay {*}$ring_arrival -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets reach two-flop synchronizers, so their inputs are bounded to one core period and have
# no hold check. The ring node's view of the core reset samples rst_n at a D pin, which the input
# delay gives a clock for the unconstrained-endpoint check; the maximum delay sets its bound.
set_input_delay 0 -clock ring_clk [get_ports rst_n]
set_max_delay 1241.2 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core: a request toggle into a two-flop synchronizer qualifies held data, and each reset is
# synchronized into the other domain. One core period bounds the skew between toggle and data.
set_max_delay 1241.2 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge toggle and the held read data, synchronized and qualified the same way
set_max_delay 1241.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
