# Views check case (ps, fF)

# Clocks
create_clock -name clk -period 1241.2 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 37 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$core_arrival -max 500 [get_ports {gate_enable scan_in[3]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {gate_enable scan_in[3]}]
set_output_delay {*}$core_arrival -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[3]}]
set_input_delay {*}$ring_arrival -max 4000 [get_ports {ring_in_data[35]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_data[35]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_data[35]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[35]}]
