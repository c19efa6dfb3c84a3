# Setup paths of the final layout at one corner of mode func, for the design review's timing rows:
# the worst path into each lane's head_retx register, and the worst path through each lane's
# stage_flow[5] register outputs. Reads the final database and its extracted SPEF,
# or another stage's database with placement estimates (TRE_PATH_SPEF=estimate).
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

set database [expr {[info exists ::env(TRE_PATH_DB)] ? $::env(TRE_PATH_DB) : "build/tre_engine/final.odb"}]
set parasitics [expr {[info exists ::env(TRE_PATH_SPEF)] ? $::env(TRE_PATH_SPEF) : "build/tre_engine/final.spef"}]
set report_file [expr {[info exists ::env(TRE_PATH_REPORT)] ? $::env(TRE_PATH_REPORT) : "build/tre_engine/own/path_report.txt"}]
set kit_corner [expr {[info exists ::env(TRE_PATH_CORNER)] ? $::env(TRE_PATH_CORNER) : "SS"}]
if {[lsearch -exact {SS TT FF} $kit_corner] < 0} { fail "TRE_PATH_CORNER must be SS, TT or FF, not $kit_corner" }
if {![file exists $database]} { fail "path_report: $database not found" }
if {$parasitics ne "estimate" && ![file exists $parasitics]} { fail "path_report: $parasitics not found" }
file mkdir [file dirname $report_file]

read_db $database
set libs [lsort [glob -nocomplain build/tech/lib/asap7sc7p5t_*VT_${kit_corner}_nldm_*.lib]]
if {[llength $libs] == 0} { fail "path_report: no cell Liberty for corner $kit_corner" }
foreach lib $libs { read_liberty $lib }
read_liberty build/tech/lib/fakeregfile_128x64.lib
# The SDC places the port delays at the tree's mean arrival once the tree is built
set ::clock_tree_built 1
read_constraints constraints/tre_engine.func.sdc
set_propagated_clock [all_clocks]
# The extracted SPEF, or placement estimates for a database that has no routing yet
if {$parasitics eq "estimate"} {
  source build/tech/platform/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set out [open $report_file w]
puts $out "# path_report: $database, $parasitics, corner $kit_corner, mode func"
foreach lane {0 1} {
  # The flat names hold brackets, which the cell search cannot match, so the names are filtered here
  set head {}
  foreach cell [get_cells -quiet *head_retx*] {
    if {[string first "lane_slice\[$lane\].lane_unit.lane_pop.head_retx" [get_full_name $cell]] == 0} { lappend head $cell }
  }
  if {[llength $head] != 1} { fail "path_report: lane $lane has [llength $head] head_retx registers, not 1" }
  set pins [get_pins -of_objects $head -filter "direction == input"]
  set data {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {/(D|SI)$} $name]} { lappend data $pin }
  }
  if {[llength $data] == 0} { fail "path_report: lane $lane head_retx has no D pin" }
  set path [find_timing_paths -to $data -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} { fail "path_report: no path into lane $lane head_retx" }
  set slack [get_property [lindex $path 0] slack]
  puts $out "lane $lane head_retx worst setup slack [format %.1f [expr {$slack}]] ps"
  puts "lane $lane head_retx worst setup slack [format %.1f [expr {$slack}]] ps"

  set stage {}
  foreach cell [get_cells -quiet *stage_flow*] {
    if {[string first "lane_slice\[$lane\].lane_unit.stage_flow\[5\]\[" [get_full_name $cell]] == 0} { lappend stage $cell }
  }
  if {[llength $stage] != 8} { fail "path_report: lane $lane has [llength $stage] stage_flow\[5\] registers, not 8" }
  set outputs [get_pins -of_objects $stage -filter "direction == output"]
  set path [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} { fail "path_report: no path through lane $lane stage_flow\[5\]" }
  set slack [get_property [lindex $path 0] slack]
  puts $out "lane $lane stage_flow\[5\] worst setup slack [format %.1f [expr {$slack}]] ps"
  puts "lane $lane stage_flow\[5\] worst setup slack [format %.1f [expr {$slack}]] ps"
}
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} { fail "path_report: no setup path at all" }
set worst [lindex $worst 0]
puts $out "worst setup slack of the mode at this corner [format %.1f [expr {[get_property $worst slack]}]] ps,\
 [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
close $out
