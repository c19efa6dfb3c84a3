# Detailed routing of the ECO's changes, then its figures on extracted parasitics
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_route.tcl
source flow/checks.tcl
source flow/eco_common.tcl
set_thread_count $route_threads

set folder [expr {[info exists ::env(TRE_ECO_DIR)] ? $::env(TRE_ECO_DIR) : "build/tre_engine"}]
read_db $folder/6c_eco_edit.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells named by an earlier attempt that stopped on their pins: their nets are routed afresh
set stripped 0
if {[info exists ::env(TRE_ECO_STRIP)] && [file exists $::env(TRE_ECO_STRIP)]} {
  set channel [open $::env(TRE_ECO_STRIP)]
  set names [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name to route again" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
  }
}
puts "eco: $stripped more nets to route again"

detailed_route -output_drc $folder/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect
report_design_area

# The database goes out ahead of the checks, so that a failed check can be read in it
write_db $folder/6c_eco.odb
write_verilog $folder/6c_eco.v
if {![design_is_routed]} { fail "nets left unrouted after the ECO" }

source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
write_spef $folder/eco_end.spef
foreach corner {slow fast} {
  read_spef -corner $corner $folder/eco_end.spef
}
eco_figures after
check_placement -verbose
check_supplies 0
