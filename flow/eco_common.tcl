# Setup, hold and electrical misses, for the summary lines
proc eco_figures {label} {
  set setup [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  set electrical [sta::redirect_string_end]
  set misses {}
  foreach check {"max slew" "max capacitance" "max fanout"} {
    set start [string first $check $electrical]
    set count 0
    if {$start >= 0} {
      set section [string range $electrical $start end]
      set next [regexp -indices -start 1 -inline {\nmax } $section]
      if {[llength $next]} { set section [string range $section 0 [lindex $next 0 0]] }
      set count [regexp -all {\(VIOLATED\)} $section]
    }
    lappend misses $count
  }
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ns, %d endpoints; hold WNS %.1f ps, %d endpoints; %d slew, %d capacitance, %d fanout misses" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [llength $setup] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $hold] {*}$misses]
  return [llength $setup]
}
