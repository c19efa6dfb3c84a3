# Slew of the scan enable tree at one corner (TRE_REPORT_CORNER: SS, TT or FF), on the placement
# estimate, or on TRE_REPORT_SPEF where the database is routed
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

set database [expr {[info exists ::env(TRE_REPORT_DB)] ? $::env(TRE_REPORT_DB) : "build/tre_engine/4_place.odb"}]
set corner [expr {[info exists ::env(TRE_REPORT_CORNER)] ? $::env(TRE_REPORT_CORNER) : "SS"}]
set constraints [expr {[info exists ::env(TRE_REPORT_SDC)] ? $::env(TRE_REPORT_SDC) : "constraints/tre_engine.flow.sdc"}]
if {$corner ni {SS TT FF}} { fail "TRE_REPORT_CORNER must be SS, TT or FF, not $corner" }

read_db $database
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty build/tech/lib/fakeregfile_128x64.lib
read_constraints $constraints
if {[info exists ::env(TRE_REPORT_SPEF)]} {
  read_spef $::env(TRE_REPORT_SPEF)
  set parasitics "extracted ($::env(TRE_REPORT_SPEF))"
} else {
  source build/tech/platform/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, before routing"
}

# Every pin of the tree, from the scan_en port through its buffers
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set loads {}
set buffer_pins {}
set buffers 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffers
      lappend buffer_pins $pin "[$inst getName]/Y"
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $pin
    }
  }
}

set limit 320.0
proc pin_slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "pin $name not found in the timer" }
  return [get_property $pin slew_max]
}
proc worst {names} {
  set worst {0.0 none}
  foreach name $names {
    set slew [pin_slew $name]
    if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
  }
  return $worst
}
lassign [worst $loads] load_slew load_pin
lassign [worst $buffer_pins] buffer_slew buffer_pin
set near 0
foreach name $loads {
  if {[pin_slew $name] > 0.9 * $limit} { incr near }
}
puts "scan_enable_report: $corner, $parasitics, constraints $constraints"
puts [format "scan_enable_report: %d buffers, %d loads; worst load slew %.1f ps at %s, worst buffer pin %.1f ps at %s; %d loads above 90%% of %.0f ps" \
  $buffers [llength $loads] $load_slew $load_pin $buffer_slew $buffer_pin $near $limit]
