# Timing ECO on the routed database: sizing and buffering, then a reroute of what changed
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/settings_route.tcl
source flow/checks.tcl
set_thread_count $route_threads

# Another start database, and a dry run that stops after the analysis
set source [expr {[info exists ::env(TRE_ECO_SOURCE)] ? $::env(TRE_ECO_SOURCE) : "6b_route"}]
set dry_run [expr {[info exists ::env(TRE_ECO_DRY_RUN)] && $::env(TRE_ECO_DRY_RUN) eq "1"}]
set folder [expr {[info exists ::env(TRE_ECO_DIR)] ? $::env(TRE_ECO_DIR) : "build/tre_engine"}]
read_db $folder/$source.odb
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

source flow/eco_common.tcl

# Parasitics by extraction, each corner read back; a database without detailed routing (a dry run on
# the global route) is judged on the placement estimate
remove_fillers
if {[design_is_routed]} {
  # Extraction drops the router's patches from the database in the session, so it runs in one of its own
  puts [exec env TRE_EXTRACT_DB=$folder/$source.odb TRE_EXTRACT_SPEF=$folder/eco_start.spef \
    openroad -no_init -exit -threads 4 flow/extract_spef.tcl 2>@1]
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/eco_start.spef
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
} else {
  # The reroute of what changed moves the slack again, so repair aims above 0
  set eco_setup_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
# The block keeps 10 ps of hold at every corner, for the 4 to 6 ps that chip-level flat timing reads
# worse than the block alone. The earlier stages' 15 ps took 525 buffers here in R15.
set eco_hold_margin 10
repair_timing -hold -hold_margin $eco_hold_margin -skip_gate_cloning -skip_pin_swap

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

# Legalization moves only new and resized cells: every other placed cell is locked meanwhile. New
# cells keep a site clear on each side, since a cell abutted by a new one can lose its pin access.
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend padded $inst
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    lappend padded $inst
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $padded { dpl::set_padding_inst $inst 1 1 }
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

# Nets on changed cells lose their wires, and so do those of the cells within two sites of them in
# their row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [ord::microns_to_dbu 2.0]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box yMin] / $row_height}],[expr {[$box xMin] / $reach}]" $inst
}
set touched {}
foreach inst $changed_insts {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set column [expr {[$box xMin] / $reach}]
  foreach dc {-1 0 1} {
    set key "$row,[expr {$column + $dc}]"
    if {![dict exists $buckets $key]} continue
    foreach neighbour [dict get $buckets $key] {
      set other [$neighbour getBBox]
      if {[$other xMin] > [$box xMax] + 2 * $site_width || [$other xMax] < [$box xMin] - 2 * $site_width} continue
      dict set touched [$neighbour getName] $neighbour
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
global_route -end_incremental -congestion_report_file $folder/eco_congestion.rpt

# Detailed routing runs in sessions of its own (flow/eco_route.tcl), so that a stop on a pin without
# access point can be retried
write_db $folder/6c_eco_edit.odb
