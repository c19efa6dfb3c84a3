# Global placement: timing-driven, then electrical repair on the placed estimate
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $place_threads

read_db build/tre_engine/3_scan.odb
source flow/read_libs.tcl
read_constraints constraints/tre_engine.func.sdc
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
check_constrained
check_macros

# Synthesis buffers go first, so the placer and repair see the logic itself
remove_buffers

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Electrical repair
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

global_connect
check_supplies 0
check_macros
check_constrained
report_worst_slack -max
report_tns -max
report_design_area

write_db build/tre_engine/4a_gplace.odb
write_def build/tre_engine/4a_gplace.def
