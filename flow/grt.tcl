# Global routing and repair on the routed estimate
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count $place_threads

read_db build/tre_engine/5_cts.odb
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_propagated_clock [all_clocks]

# The tree's double-spacing rules made global routing restart its congestion rounds once for each
# clock net that it gave up the rule on (run R06), so the clock nets route on default rules.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Capacity left to the detailed router on each layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Congestion left after the rounds is reported in the map, not fatal, so that the router's own
# markers show where it stays
global_route -congestion_iterations $route_congestion_rounds -allow_congestion \
  -congestion_report_file build/tre_engine/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair against the routed estimate. The resizer reroutes the nets that it changes; the nets of
# cells that legalization moves are rerouted by the incremental route around it.
set repair_start [clock seconds]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {$repair_setup_passes > 0} {
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $repair_setup_tns -max_passes $repair_setup_passes
}
puts "grt: design and setup repair took [expr {[clock seconds] - $repair_start}] s"
set repair_start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "grt: hold repair took [expr {[clock seconds] - $repair_start}] s"
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file build/tre_engine/grt_congestion_repair.rpt
estimate_parasitics -global_routing

check_placement -verbose
global_connect

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_design_area

write_db build/tre_engine/6a_grt.odb
write_guides build/tre_engine/6a_grt.guide
check_supplies 0
check_macros
