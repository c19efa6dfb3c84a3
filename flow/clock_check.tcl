# Clock tree figures of the final layout, one corner a session: insertion delay, skew, the offset of
# every port register from its clock's mean arrival, and utilization over the core
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count 4

set database [expr {[info exists ::env(TRE_CLOCK_DB)] ? $::env(TRE_CLOCK_DB) : "build/tre_engine/final.odb"}]
set parasitics [expr {[info exists ::env(TRE_CLOCK_SPEF)] ? $::env(TRE_CLOCK_SPEF) : "build/tre_engine/final.spef"}]
set constraints [expr {[info exists ::env(TRE_CLOCK_SDC)] ? $::env(TRE_CLOCK_SDC) : "constraints/tre_engine.flow.sdc"}]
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

# Bounds from the backend settings; a small test layout may set its own
foreach {name variable} {TRE_CLOCK_INSERTION_LIMIT clock_insertion_limit TRE_CLOCK_SKEW_LIMIT clock_skew_limit
                         TRE_PORT_OFFSET_LIMIT port_offset_limit TRE_UTILIZATION_LIMIT final_utilization_limit} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)]} { fail "$name is not a number: $::env($name)" }
    set $variable $::env($name)
  }
}

read_db $database
set block [ord::get_db_block]
set corner [expr {[info exists ::env(TRE_CLOCK_CORNER)] ? $::env(TRE_CLOCK_CORNER) : "slow"}]
if {![dict exists {slow SS fast FF} $corner]} { fail "TRE_CLOCK_CORNER must be slow or fast, not $corner" }
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${kit_corner}_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty build/tech/lib/fakeregfile_128x64.lib

# The SDC is read as before the tree, because no port delay is used here and the search for the mean
# arrival would add a whole timing update
read_constraints $constraints
set_propagated_clock [all_clocks]

# Parasitics: the extracted SPEF, or placement estimates for a database that has no routing yet
if {$parasitics eq "estimate"} {
  source build/tech/platform/asap7/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Every driver with a load must be annotated; unused inputs and open outputs have no wires to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> drivers partial]} {
  fail "no parasitic annotation summary"
}
set unannotated 0
foreach name [split [string trim $drivers] "\n"] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} { fail "unannotated driver [string trim $name] not found" }
  set net [expr {[$pin is_top_level_port] ? [sta::find_net [$pin port_name]] : [$pin net]}]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} { incr unannotated }
}
if {$unannotated || $partial} { fail "$parasitics leaves $unannotated loaded drivers unannotated and $partial partly annotated" }
note "clock tree at the $corner corner, $database with $parasitics parasitics"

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

# Arrival of the rising edge at every flip-flop clock pin, by clock, late and early. Arrivals are only
# valid after a timing update. The path's tag names the source edge, which must be the clock's rise.
sta::find_timing -full_update
set arrivals {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} continue
  set clocks [get_property $pin clocks]

  # Spare flops are unclocked, with the clock pin on a tie cell
  set driver [[[$db_inst findITerm [get_name [$pin port]]] getNet] getFirstOutput]
  if {![llength $clocks] && [string match spare_* [get_full_name $inst]] && $driver ne "NULL"
      && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    incr spares
    continue
  }
  if {[llength $clocks] != 1} { miss "[get_full_name $pin] has [llength $clocks] clocks"; continue }
  set clock [lindex $clocks 0]
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} break
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source edge mode]} {
      miss "[get_full_name $pin] has an arrival that is no clock's: [$path tag]"
      break
    }
    if {$source ne [get_name $clock] || $edge ne "^" || $mode ne "prop"} {
      miss "[get_full_name $pin] is reached by the $mode edge $edge of $source"
      break
    }
    lappend times [expr {([$path arrival] - [$clock time rise]) * 1e12}]
  }
  if {[llength $times] != 2} { miss "[get_full_name $pin] has no rising clock arrival"; continue }
  lassign $times late early
  dict lappend arrivals [get_name $clock] [list [get_full_name $inst] $late [expr {($late + $early) / 2}]]
}
if {![dict size $arrivals]} { fail "no register clock pin found" }
note "$spares spare flops with their clocks tied off"

# Registers one step from a data port
set port_registers {}
set inputs {ack0_valid ack0_data[*] ack1_valid ack1_data[*] timebase[*] cmd_valid cmd_data[*] ring_in_valid ring_in_data[*]}
set outputs {ack0_ready ack1_ready rel_valid rel_data[*] cmd_ready ring_out_valid ring_out_data[*]}
foreach pattern [concat $inputs $outputs] {
  if {![llength [get_ports -quiet $pattern]]} { miss "no port matches $pattern" }
}
foreach pin [get_fanout -from [get_ports -quiet $inputs] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach inst [get_fanin -to [get_ports -quiet $outputs] -startpoints_only -only_cells -flat] {
  if {$inst eq [sta::top_instance]} continue
  dict set port_registers [get_full_name $inst] 1
}
note "[dict size $port_registers] port registers"

# Insertion and skew on late arrivals; port offsets on the midpoint of early and late, as port budgets count
dict for {clock entries} $arrivals {
  set ranked [lsort -real -index 1 $entries]
  lassign [lindex $ranked 0] earliest low
  lassign [lindex $ranked end] latest high
  set times [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note [format "%s: %d registers, late insertion %.1f ps (%s) to %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
    $clock [llength $times] $low $earliest $high $latest $mean [expr {$high - $low}]]
  if {$high > $clock_insertion_limit} { miss [format "%s insertion %.1f ps above %s ps" $clock $high $clock_insertion_limit] }
  if {$high - $low > $clock_skew_limit} { miss [format "%s skew %.1f ps above %s ps" $clock [expr {$high - $low}] $clock_skew_limit] }

  set middles [lmap entry $entries {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set worst 0.0
  set worst_name ""
  set counted 0
  foreach entry $entries {
    lassign $entry name late middle
    if {![dict exists $port_registers $name]} continue
    incr counted
    if {abs($middle - $mean) > abs($worst)} { set worst [expr {$middle - $mean}]; set worst_name $name }
  }
  if {!$counted} { miss "$clock clocks no port register"; continue }
  note [format "%s: %d port registers, largest offset %.1f ps at %s from a mean of %.1f ps midway between early and late" \
    $clock $counted $worst $worst_name $mean]
  if {abs($worst) > $port_offset_limit} { miss [format "%s port register %s is %.1f ps from the mean, limit %s ps" $clock $worst_name $worst $port_offset_limit] }
}

note "CLOCK TREE [expr {$failures ? "FAIL" : "PASS"}]"
close $report
if {$failures} { fail "$failures clock tree figures out of bounds" }
