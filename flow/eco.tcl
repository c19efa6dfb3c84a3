# Timing ECO on the routed database: repair against extracted parasitics, then reroute what moved
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count $route_threads

read_db build/tre_engine/6b_route.odb
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
source build/tech/platform/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Where every cell stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {$repair_setup_passes > 0} {
  repair_timing -setup -repair_tns $repair_setup_tns -max_passes $repair_setup_passes
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# Nets on new, moved or resized cells lose their wires, so that the router builds them again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file build/tre_engine/eco_congestion.rpt

detailed_route -output_drc build/tre_engine/eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
global_connect
report_design_area

write_db build/tre_engine/6c_eco.odb
if {![design_is_routed]} { fail "nets left unrouted after the ECO" }
