# Port buffers, electrical repair of the stitched chains, detailed placement and setup repair
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $place_threads

read_db build/tre_engine/4b_stitch.odb
source flow/read_libs.tcl
read_constraints constraints/tre_engine.flow.sdc
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
estimate_parasitics -placement

# Port buffers, the scan enable tree, and repair of the chain nets that stitching added
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
source flow/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Spare cells, fixed on their sites before the logic is legalized round them
source flow/spare_cells.tcl

# Legal placement
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement

# Setup repair at the slow corner; hold waits for the clock tree
set repair_start [clock seconds]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_passes $place_setup_passes
puts "place: setup repair took [expr {[clock seconds] - $repair_start}] s"
detailed_placement -max_displacement {1500 300}
optimize_mirroring
estimate_parasitics -placement
global_connect

# Slack summary
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_design_area

# The database is written ahead of the checks, so that a failed check can be read in it
write_db build/tre_engine/4_place.odb
write_def build/tre_engine/4_place.def
write_verilog build/tre_engine/4_place.v

check_placement -verbose
check_supplies 0
check_macros
check_constrained
