# Floorplan: the fixed core, macros by lane, taps and pins by interface
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef build/tech/lef/fakeregfile_128x64.lef
source flow/read_libs.tcl
read_verilog build/tre_engine/synth.v
link_design tre_engine
read_constraints constraints/tre_engine.func.sdc
check_constrained

# Cell and macro area against the fixed core
set cell_area 0.0
set macro_area 0.0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, synthesized utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set site_width 0.054
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source build/tech/platform/asap7/openRoad/make_tracks.tcl

# Macros: each lane's four state banks in a row from the west core corner, lane 0 on the south edge
# and lane 1 on the north edge, then the calendar further east. Pins face the channel east of each bank.
set snap {{value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }}
set macro_width 8.36
set macro_height 33.6
set rows {}
foreach inst [get_cells -hierarchical *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] getName] ne $macro_master} continue
  set name [$db_inst getName]
  set plain [string map {\\ ""} $name]
  if {![regexp {lane_slice\[(\d)\]} $plain -> lane]} { fail "macro $name belongs to no lane" }
  if {[regexp {g_bank\[(\d)\]\.window_macro} $plain -> bank]} {
    set slot $bank
  } elseif {[regexp {g_bank\[(\d)\]\.rtt_macro} $plain -> bank]} {
    set slot [expr {2 + $bank}]
  } elseif {[regexp {calendar} $plain]} {
    set slot 4
  } else {
    fail "macro $name has no place in the plan"
  }
  dict set rows $lane $slot $name
}

foreach lane [dict keys $rows] {
  if {$lane == 0} {
    set y $core_y0
  } else {
    # on both the row grid and the M4 track grid of the macro pins
    set y [expr {$core_y0 + floor(($core_height - $macro_height) / 2.16) * 2.16}]
  }
  set x $core_x0
  foreach slot {0 1 2 3} {
    if {![dict exists $rows $lane $slot]} { fail "lane $lane has no state macro $slot" }
    place_macro -macro_name [dict get $rows $lane $slot] -location [list $x $y] -orientation $state_orientation
    set x [apply $snap [expr {$x + $macro_width + $macro_channel - $core_x0}] $site_width]
    set x [expr {$core_x0 + $x}]
  }
  set x [expr {$core_x0 + [apply $snap [expr {$x - $macro_channel + $calendar_gap - $core_x0}] $site_width]}]
  if {![dict exists $rows $lane 4]} { fail "lane $lane has no calendar macro" }
  place_macro -macro_name [dict get $rows $lane 4] -location [list $x $y] -orientation $calendar_orientation
}
check_macros

# Keep-outs: a hard halo round each macro except along the core edge. The channels get no density
# cap: global placement does not see one, and the detailed placer then moved cells out of the
# overfilled channels by up to 55 um (run R06).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Taps in every row, channels included. Rows are cut at the halo, so that no end cap sits inside the
# hard keep-out, where the detailed placer's row check rejects it.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: ack lanes on the west edge in the band beside their macro row, release and time base east,
# commands, ring, clocks, resets and scan north with the core clock at the centre
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
set middle [expr {$die_height / 2}]
set south_band [expr {$core_y0 + $macro_height + 1}]
set north_band [expr {$core_y1 - $macro_height - 1}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region left:$south_band-[expr {$middle - 0.5}] \
  -pin_names [get_ports {ack0_valid ack0_ready ack0_data[*]}]
set_io_pin_constraint -region left:[expr {$middle + 0.5}]-$north_band \
  -pin_names [get_ports {ack1_valid ack1_ready ack1_data[*]}]
set_io_pin_constraint -region right:* -pin_names [get_ports {rel_valid rel_data[*] timebase[*]}]
set_io_pin_constraint -region top:[expr {$centre - 2}]-[expr {$centre + 2}] -pin_names [get_ports clk]
set_io_pin_constraint -region top:* \
  -pin_names [get_ports {cmd_valid cmd_ready cmd_data[*] ring_clk ring_rst_n rst_n ring_in_valid ring_in_data[*] \
    ring_out_valid ring_out_data[*] scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

set unplaced [llength [lsearch -all -exact [lmap bterm [$block getBTerms] {$bterm getFirstPinPlacementStatus}] NONE]]
if {$unplaced} { fail "$unplaced pins unplaced" }

report_design_area
write_db build/tre_engine/1_floorplan.odb
write_def build/tre_engine/1_floorplan.def
