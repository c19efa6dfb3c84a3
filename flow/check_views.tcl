# The block's own port timing at one corner and mode, for the check of its timing model
source flow/checks.tcl
set_thread_count 4

set build [expr {[info exists ::env(TRE_BUILD)] ? $::env(TRE_BUILD) : "build/tre_engine"}]
set source $::env(TRE_VIEWS_SOURCE)
set views $::env(TRE_VIEWS)
set work $::env(TRE_VIEWS_WORK)
set mode $::env(TRE_VIEWS_MODE)
set corner $::env(TRE_VIEWS_CORNER)
set report $::env(TRE_VIEWS_REPORT)
# TRE_VIEWS_DB names another database, for the views check's tests
if {[info exists ::env(TRE_VIEWS_DB)]} {
  read_db $::env(TRE_VIEWS_DB)
} else {
  read_db $build/$source.odb
}

define_corners $corner
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner build/tech/lib/fakeregfile_128x64.lib
set spef [expr {[file exists $views/tre_engine.spef] ? "$views/tre_engine.spef" : "$views/tre_engine.estimate.spef"}]
if {![file exists $spef]} { fail "no parasitics in $views" }
read_spef -corner $corner $spef

# The model's own constraints first, without drivers. write_timing_model leaves the SDC's derates
# out, so the model's figures are compared at nominal delay: each derate of the SDC is repeated at 1.
set ::clock_tree_built 1
read_constraints $work/model.$mode.sdc
set_propagated_clock [all_clocks]
set derates [lsearch -all -inline -regexp [split [read [set handle [open $work/model.$mode.sdc]]] "\n"] {^\s*set_timing_derate\s}]
close $handle
if {![llength $derates]} { fail "no set_timing_derate in $work/model.$mode.sdc" }
foreach line $derates {
  if {![regsub {(-early|-late)\s+[0-9.]+} $line {\1 1.0} nominal]} { fail "derate without -early or -late: $line" }
  eval $nominal
}

# Worst path end of one kind from or to a port, over every path group
proc worst_end {side direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $side] {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Figures in the model's terms (ps from the clock pin's edge): an input's setup and hold against the
# block's clock pin, an output's clock to output. They are read from the path ends, as
# write_timing_model reads its own, and not from a report: register names contain brackets, which
# broke a pattern over the JSON report's clock path, and that report rounds times to four digits.
# The model launches from an ideal edge at the block pin, so no reconvergence credit is taken.
set figures {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  set direction [get_property $port direction]
  set row [list $name $direction]
  set clock "-"
  foreach side {max min} {
    set end [worst_end $side $direction $port]
    if {$end eq ""} {
      lappend row "-"
      continue
    }
    set start [[$end path] start_path]
    if {$direction eq "input"} {
      set clock [get_name [$end target_clk]]
      set data [ps [expr {[$end data_arrival_time] - [$start arrival]}]]
      set margin [ps [$end margin]]
      set capture [ps [$end target_clk_delay]]
      if {$side eq "max"} {
        lappend row [format %.3f [expr {$data + $margin - $capture}]]
      } else {
        lappend row [format %.3f [expr {$capture + $margin - $data}]]
      }
    } else {
      # The launch clock stands in the start point's tag, after its corner and transition
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start tag] -> clock] || ![llength [get_clocks -quiet $clock]]} {
        fail "no launch clock in the tag of the $side path to $name: [$start tag]"
      }
      lappend row [format %.3f [ps [$end data_arrival_time]]]
    }
  }
  dict set figures $name [linsert $row 2 $clock]
}

# Clock arrival at the SDC's reference register, late in max paths and early in min paths, read from
# the input delay line of one timed input of each clock
set out [open $report w]
puts $out "# $source $mode $corner [file tail $spef]"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set reference {}
  dict for {name row} $figures {
    if {[lindex $row 1] ne "input" || [lindex $row 2] ne $clock_name || [lindex $row 3] eq "-" || [lindex $row 4] eq "-"} continue
    foreach side {min max} {
      sta::redirect_string_begin
      report_checks -from [get_ports $name] -path_delay $side -format full -digits 3
      set text [sta::redirect_string_end]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $text -> delay time]} {
        fail "no input external delay in the $side path from $name"
      }
      lappend reference [format %.3f [expr {$time - $delay}]]
    }
    break
  }
  if {[llength $reference] != 2} { fail "no timed input of clock $clock_name" }
  puts $out "clock $clock_name [get_property $clock period] [format %.3f [mean_clock_arrival $clock_name]] [join $reference]"
}

# Budget slacks with the drivers of the signed-off SDC, which the model leaves out, first at nominal
# delay and then with the SDC's derates as signed off
proc slacks {figures} {
  dict for {name row} $figures {
    foreach side {max min} {
      set slack [get_property [get_ports $name] slack_$side]
      dict lappend figures $name [expr {$slack eq "INF" || abs($slack) > 1e29 ? "-" : [format %.3f $slack]}]
    }
  }
  return $figures
}
source $work/model.$mode.drivers.sdc
set figures [slacks $figures]
foreach line $derates { eval $line }
set figures [slacks $figures]
puts $out "# port direction clock figure_max figure_min nominal_slack_max nominal_slack_min slack_max slack_min"
dict for {name row} $figures {
  puts $out "port [join $row]"
}
close $out
puts "check_views: block timing of $source, $mode at $corner, written to $report"
