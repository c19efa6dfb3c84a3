# Timing ECO on the routed database: sizing and buffering, then a reroute of what changed
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_route.tcl
source flow/checks.tcl
set_thread_count $route_threads

# Another start database, and a dry run that stops after the analysis
set source [expr {[info exists ::env(TRE_ECO_SOURCE)] ? $::env(TRE_ECO_SOURCE) : "6b_route"}]
set dry_run [expr {[info exists ::env(TRE_ECO_DRY_RUN)] && $::env(TRE_ECO_DRY_RUN) eq "1"}]
read_db build/tre_engine/$source.odb
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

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

# Parasitics by extraction, each corner read back; a database without detailed routing (a dry run on
# the global route) is judged on the placement estimate
remove_fillers
if {[design_is_routed]} {
  # Extraction drops the router's patches from the database in the session, so it runs in one of its own
  puts [exec env TRE_EXTRACT_DB=build/tre_engine/$source.odb TRE_EXTRACT_SPEF=build/tre_engine/eco_start.spef \
    openroad -no_init -exit -threads 4 flow/extract_spef.tcl 2>@1]
  foreach corner {slow fast} {
    read_spef -corner $corner build/tre_engine/eco_start.spef
  }
} else {
  if {!$dry_run} { fail "$source has no detailed routing" }
  puts "eco: $source is not routed, so its figures rest on the placement estimate"
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set setup_misses [eco_figures before]
if {$dry_run} {
  puts "eco: dry run on $source, nothing changed or written"
  exit 0
}

# Every cell as it stands, so that changed cells can be told apart afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Sizing and buffering only, with a bounded number of setup passes
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Setup repair is for a few last misses. Over thousands of failing endpoints a pass gave no progress
# line in 40 minutes in R07, nor in 10 minutes on the current netlist's global-routed database.
if {$setup_misses > $eco_setup_endpoint_limit} {
  puts "eco: $setup_misses setup endpoints miss, above the limit of $eco_setup_endpoint_limit, so setup repair is left out"
} elseif {$setup_misses > 0} {
  repair_timing -setup -repair_tns 100 -max_passes $eco_setup_passes -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning -skip_pin_swap

# Hold repair can leave a few endpoints behind in every round (RSZ-0064). Each of those that has the
# setup slack for it gets a delay cell of its own in front of its pin.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count $eco_hold_mend_limit -endpoint_path_count 1 -slack_max 0] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
set mended 0
set skipped 0
foreach name $ends {
  if {[string first "/" $name] < 0} {
    incr skipped
    continue
  }
  set pin [get_pins $name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack ne "INF" && $setup_slack < $eco_hold_mend_setup} {
    incr skipped
    continue
  }
  incr mended
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name "eco_hold_${mended}_" -net_name "eco_hold_net_${mended}_"
}
puts "eco: $mended hold endpoints mended with $eco_hold_cell, $skipped left for lack of setup slack or at a port"

# Legalization moves only new and resized cells: every other placed cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $before $name] location master
  if {$master ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {1500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# What changed
set added 0
set resized 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  lappend changed_insts $inst
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Nets on changed cells lose their wires, and so do the nets of their neighbours in the same and the
# adjacent rows: the router otherwise stopped on those pins with DRT-1231 (no access point).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 2.0]
set buckets {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend buckets "[expr {$y / $row_height}],[expr {$x / $reach}]" $inst
}
set touched {}
foreach inst $changed_insts {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  set column [expr {$x / $reach}]
  foreach dr {-1 0 1} {
    foreach dc {-1 0 1} {
      set key "[expr {$row + $dr}],[expr {$column + $dc}]"
      if {![dict exists $buckets $key]} continue
      foreach neighbour [dict get $buckets $key] { dict set touched [$neighbour getName] $neighbour }
    }
  }
}
set rerouted {}
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rerouted] nets to route again, on [llength $changed_insts] changed cells and their neighbours"
global_route -end_incremental -congestion_report_file build/tre_engine/eco_congestion.rpt

detailed_route -output_drc build/tre_engine/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect
report_design_area

# The database goes out ahead of the checks, so that a failed check can be read in it
write_db build/tre_engine/6c_eco.odb
write_verilog build/tre_engine/6c_eco.v
if {![design_is_routed]} { fail "nets left unrouted after the ECO" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
write_spef build/tre_engine/eco_end.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/tre_engine/eco_end.spef
}
eco_figures after
check_placement -verbose
check_supplies 0
