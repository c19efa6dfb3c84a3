# Flow settings by stage, read by every stage script and by the floorplan check

# Floorplan
# The outline is held at the one that 54% utilization and a 1.5:1 aspect give for the frozen RTL's
# synthesis (145,176 cells, 19,957.7 um2 with the macros, run R07), so that later netlists are
# judged in the same core. Core width and height are whole sites and rows.
set utilization 0.54
set aspect_ratio 1.5
set core_width 235.818
set core_height 157.410
set core_margin 2.16
set macro_master fakeregfile_128x64
# 14 um of rows between the halos of neighbouring macros, so that every channel row gets taps
set macro_channel 16.2
set calendar_gap 28.0
set macro_halo 1.08
set state_orientation MY
set calendar_orientation R0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing, every stage
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# The chip's bump array: each rail's bumps on a square of 50 um, VSS offset by half a pitch in x and
# y from VDD, each bump a 16 um pad
set supply_pin_layer M9
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set place_density 0.62
set place_threads 8
set hold_margin 10
