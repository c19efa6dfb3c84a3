# Fluorspar-TRE engine: the specification's limits for sign-off
kind = "block"
kit = "asap7"

# Planned size, as the specification corrects it from the frozen RTL's synthesis (145,176 cells with the ten
# macros, against the first estimate of 45,000 to 55,000); the synthesized netlist may hold 1.5 times this
cells = 150000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[timing]
max_delay_ns = 1.2412

# Core clock 805.66 MHz (25.78125 Gb/s / 32); 37 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.037]

# Register ring clock, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# West edge: ack inputs and ready, 65% of the period outside
[[timing.port]]
name = ["ack*"]
modes = ["func"]
input_ns = [0.0, 0.807]
output_ns = [0.0, 0.807]

# East edge: release descriptors
[[timing.port]]
name = ["rel_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

# East edge: time base
[[timing.port]]
name = ["timebase*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# North edge: flow open and close commands
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# North edge: register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test ports in functional mode, held to the north edge's budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ten 128x64 macros of 8.36 x 33.6 um
[[goal]]
figure = "macro_area_um2"
min = 2808.0

# Sustained ack rate of the slower lane, M acks/s
[[goal]]
figure = "bench_ack_rate_mps"
min = 805.66

# Releases while due flows wait, M/s
[[goal]]
figure = "bench_release_rate_mps"
min = 805.66

# Ack-to-release latency of a due flow without contention
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 54% utilization of the frozen netlist's 19,957.7 um2 on a 1.5:1 core of
# 235.818 x 157.410 um, with 2.16 um from core to die edge, gives a die of 240.138 x 161.730 um
[[goal]]
figure = "die_area_um2"
max = 38840.0
