# Clock trees, the macros' clock pins hung on the register tree, then setup and hold repair
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count $place_threads

read_db build/tre_engine/4_place.odb
source flow/read_libs.tcl
read_constraints constraints/tre_engine.flow.sdc
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# The tree builder would give the register files a macro tree of their own, clocked well ahead of
# the flops. Their clock pins leave the net until the register tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm [clock_source [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load

# Each macro clock pin joins the ungated leaf net, on its own clock, whose driver is nearest to it
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves [$net getName] [list $net [$iterm getInst] [clock_source $net 0]]
    }
  }
}
puts "cts: [dict size $leaves] leaf nets"
foreach {iterm source} $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach {name leaf} $leaves {
    lassign $leaf net driver domain
    if {$domain ne $source} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} { fail "no leaf of $source for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement

# Setup at the slow corner, then hold at both
if {$repair_setup_passes > 0} {
  repair_timing -setup -repair_tns $repair_setup_tns -max_passes $repair_setup_passes
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1500 300}
optimize_mirroring
estimate_parasitics -placement
global_connect

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_design_area

write_db build/tre_engine/5_cts.odb
write_verilog build/tre_engine/5_cts.v
write_sdc build/tre_engine/5_cts.sdc

check_placement -verbose
check_supplies 0
check_macros
