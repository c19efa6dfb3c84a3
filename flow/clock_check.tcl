# Clock tree figures of the final layout, one corner a session: insertion delay, skew, the offset of
# every port register from its clock's mean arrival, and utilization over the core
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count 4

set database [expr {[info exists ::env(TRE_CLOCK_DB)] ? $::env(TRE_CLOCK_DB) : "build/tre_engine/final.odb"}]
set parasitics [expr {[info exists ::env(TRE_CLOCK_SPEF)] ? $::env(TRE_CLOCK_SPEF) : "build/tre_engine/final.spef"}]
set report_file [expr {[info exists ::env(TRE_CLOCK_REPORT)] ? $::env(TRE_CLOCK_REPORT) : "build/tre_engine/own/clock_tree.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0
proc note {text} {
  global report
  puts $text
  puts $report $text
}
proc miss {text} {
  global failures
  incr failures
  note "MISS $text"
}

read_db $database
set block [ord::get_db_block]
set corner [expr {[info exists ::env(TRE_CLOCK_CORNER)] ? $::env(TRE_CLOCK_CORNER) : "slow"}]
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${kit_corner}_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty build/tech/lib/fakeregfile_128x64.lib
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
note "clock tree at the $corner corner, $database with $parasitics"

# Utilization over the core: cells, taps and macros, without fill and decap
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
note [format "utilization %.1f%% of a %.3f x %.3f um core" $utilization [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
if {$utilization > $final_utilization_limit} { miss [format "utilization %.1f%% above %.0f%%" $utilization $final_utilization_limit] }

# Late arrival of the active edge at every register clock pin, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { miss "[get_full_name $pin] has [llength $clocks] clocks"; continue }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { miss "[get_full_name $pin] has no clock arrival"; continue }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list [get_full_name $pin] [expr {[$path arrival] * 1e12}]]
}

# Registers one step from a data port
set port_registers {}
foreach pin [all_fanout -from [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*] timebase[*] cmd_valid cmd_data[*] ring_in_valid ring_in_data[*]}] -endpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach inst [all_fanin -to [get_ports {ack0_ready ack1_ready rel_valid rel_data[*] cmd_ready ring_out_valid ring_out_data[*]}] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
note "[dict size $port_registers] port registers"

dict for {clock pins} $arrivals {
  set times [lmap entry $pins {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock [llength $times] $low $high $mean [expr {$high - $low}]]
  if {$mean > $clock_insertion_limit} { miss [format "%s insertion %.1f ps above %d ps" $clock $mean $clock_insertion_limit] }
  if {$high - $low > $clock_skew_limit} { miss [format "%s skew %.1f ps above %d ps" $clock [expr {$high - $low}] $clock_skew_limit] }

  set worst 0.0
  set worst_pin ""
  set counted 0
  foreach entry $pins {
    lassign $entry name time
    regsub {/[^/]+$} $name "" owner
    if {![dict exists $port_registers $owner]} continue
    incr counted
    if {abs($time - $mean) > abs($worst)} { set worst [expr {$time - $mean}]; set worst_pin $name }
  }
  note [format "%s: %d port registers, largest offset from the mean %.1f ps at %s" $clock $counted $worst $worst_pin]
  if {abs($worst) > $port_offset_limit} { miss [format "%s port register %s is %.1f ps from the mean, limit %d ps" $clock $worst_pin $worst $port_offset_limit] }
}
close $report
if {$failures} { fail "$failures clock tree figures out of bounds" }
if {![dict size $arrivals]} { fail "no register clock pin found" }
