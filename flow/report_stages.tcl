# Worst setup paths of the placed design, grouped by start and end register
source flow/settings.tcl
set_thread_count 4

read_db build/tre_engine/4_place.odb
source flow/read_libs.tcl
read_sdc constraints/tre_engine.func.sdc
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Register names without bit or array indices (the lane aside) or the synthesis suffix
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name "" name
  regsub {\$_.*$} $name "" name
  regsub -all {\\} $name "" name
  regsub -all {lane_slice\[(\d)\]} $name {lane_slice<\1>} name
  regsub -all {\[\d+\]} $name "" name
  set name [string map {< [ > ]} $name]
  return $name
}

set groups {}
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
foreach path $paths {
  set key [list [register_group [get_property $path startpoint]] [register_group [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0]
  }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}

set report [open build/tre_engine/place_stages.tsv w]
puts $report "worst_slack_ps\tendpoints\tstart\tend"
foreach entry [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key worst count
  puts $report [format "%.1f\t%d\t%s\t%s" $worst $count {*}$key]
}
close $report
puts "report_stages: [llength $paths] violating endpoints in [dict size $groups] groups"

report_checks -path_delay max -scenes slow -group_path_count 5 -format full -fields {fanout} > build/tre_engine/place_worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > build/tre_engine/place_hold_paths.txt
