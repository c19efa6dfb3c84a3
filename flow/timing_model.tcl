# Liberty timing model of the block at one corner and mode, in a session with that corner alone
source flow/checks.tcl
set_thread_count 4

set build [expr {[info exists ::env(TRE_BUILD)] ? $::env(TRE_BUILD) : "build/tre_engine"}]
set source $::env(TRE_VIEWS_SOURCE)
set views $::env(TRE_VIEWS)
set work $::env(TRE_VIEWS_WORK)
set mode $::env(TRE_VIEWS_MODE)
set corner $::env(TRE_VIEWS_CORNER)
# TRE_VIEWS_DB names another database, for the views check's tests
if {[info exists ::env(TRE_VIEWS_DB)]} {
  read_db $::env(TRE_VIEWS_DB)
} else {
  read_db $build/$source.odb
}

# With a second corner loaded, the fast model took the slow clock to output, so each model has a
# session of its own
define_corners $corner
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner build/tech/lib/fakeregfile_128x64.lib

# Parasitics as the views session wrote them
set spef [expr {[file exists $views/tre_engine.spef] ? "$views/tre_engine.spef" : "$views/tre_engine.estimate.spef"}]
if {![file exists $spef]} { fail "no parasitics in $views" }
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_constraints $work/model.$mode.sdc
set_propagated_clock [all_clocks]

set name tre_engine_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name tre_engine $views/$name.lib
puts "timing_model: $views/$name.lib from $source with [file tail $spef]"
