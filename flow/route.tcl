# Detailed routing on the global route's guides
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_route.tcl
source flow/checks.tcl
set_thread_count $route_threads

read_db build/tre_engine/6a_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list -output_drc build/tre_engine/route_drc.rpt -output_maze build/tre_engine/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# The kit's technology LEF has no antenna rules, so this reports without repair
check_antennas -report_file build/tre_engine/route_antennas.rpt
report_design_area

write_db build/tre_engine/6b_route.odb
write_verilog build/tre_engine/6b_route.v
if {![design_is_routed]} { fail "nets left unrouted" }
