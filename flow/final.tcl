# Fill, the final database, netlist and DEF, and the parasitic timing summary
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count $place_threads

read_db build/tre_engine/$::env(TRE_FINAL_SOURCE).odb
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]

# Both flavours, since LVT and RVT cells share rows of either implant
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

write_db build/tre_engine/final.odb
write_def build/tre_engine/final.def
write_verilog build/tre_engine/final.v
write_verilog -include_pwr_gnd build/tre_engine/final_pg.v

# Timing from extracted parasitics, one corner a file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
write_spef build/tre_engine/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/tre_engine/final.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -group_path_count 5
report_checks -path_delay min -scenes fast -format full_clock_expanded -group_path_count 5
report_clock_skew
report_design_area
