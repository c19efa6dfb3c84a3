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
# Setup repair at placement aims above zero, because R08 lost 142 ps from placement to extraction
# (55 ps in the tree, 30 in global routing and 57 at extraction). A repair to 60 ps gave +53.3 ps
# once legalized (run R15), so the target carries ten more for the legalizer.
set place_setup_margin 70
set place_setup_passes 30
# Hold repair after the tree, after global routing and in the ECO. R08 repaired to 10 ps and kept
# 2.7 ps after extraction, so 15 ps leaves the 5 ps that chip-level flat timing needs inside the block.
set hold_margin 15

# Scan enable tree. Liberty allows 320 ps of slew at every corner, and we size each level for about
# half of it at SS on the placement estimate (32 ohm and 0.17 fF per um). A leaf BUFx8 gives 1.5 ps per fF:
# 32 scan enable pins of 1.2 fF and a tile of at most 40 um of wire (7 fF) give about 70 ps, and the
# wire adds about 20 ps at the far pin. A region BUFx8 drives about 13 leaves (11 fF) across a sixth of a
# strip. The strip and root BUFx12f (1.1 ps per fF) each drive one spine of up to 240 um (42 fF and
# 50 ps of distributed RC), the root across the core and each strip buffer south to north, for
# about 130 ps at their far ends. Feed buffers split the run from the port buffer to the root into
# pieces of at most 80 um (18 ps of distributed RC).
set scan_enable_strips 7
set scan_enable_regions 6
set scan_enable_leaf_fanout 32
set scan_enable_leaf_span 40
set scan_enable_leaf_buffer BUFx8_ASAP7_75t_L
set scan_enable_region_buffer BUFx8_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_feed_span 80

# Spare cells: a group at each point of a 12 x 10 grid, a scan flop in every second group, about 1%
# of the synthesized cell area. The kit has no mux cell, so AO22 stands in for one.
set spare_columns 12
set spare_rows 10
set spare_group {INVx1_ASAP7_75t_R 2 INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_R 2}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flop_every 2
