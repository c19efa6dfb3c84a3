# Clock tree check layout (ps, fF)

# Clocks
create_clock -name clk -period 1241.2 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
