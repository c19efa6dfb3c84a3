# All-layer ECO: new cells of a patch placed in free sites near the cells they serve, their nets and the
# moved pins connected, then an incremental global route. No start cell moves or changes its master;
# only the fill around the new cells is laid again. The detailed route follows in the spare ECO's
# scratch window (flow/eco_spare_route.tcl), on the patched DEF that this stage writes.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count 4

# Shapes of other nets that overlap a new cell by more than this (um) are routed again with the ECO's
# nets. A via on the pin of the cell next door often reaches a few nm into the new cell's box.
set cells_release_margin -0.02

foreach name {TRE_SPARE_PATCH TRE_SPARE_START TRE_SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set patch_file $::env(TRE_SPARE_PATCH)
set start $::env(TRE_SPARE_START)
set out $::env(TRE_SPARE_OUT)
foreach file [list $patch_file $start] {
  if {![file isfile $file]} { fail "$file not found" }
}
if {[file normalize $out] eq [file normalize [file dirname $start]]} {
  fail "the output folder $out holds the start database"
}
file mkdir $out

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
  return $object
}

# A net of the patch: a new one, a net of the start by name, or the net on INSTANCE/PIN
proc patch_net {name where} {
  global new_nets
  if {[dict exists $new_nets $name]} { return $name }
  set slash [string last "/" $name]
  if {$slash > 0} {
    set inst [find_object Inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { fail "$where: no instance in $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { fail "$where: no pin $name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "$where: pin $name has no net" }
  } else {
    set net [find_object Net $name]
    if {$net eq "NULL"} { fail "$where: net $name does not exist" }
  }
  if {[$net isSpecial] || [string match spare_* [$net getName]]} { fail "$where: $name is a supply or a spare's tie net" }
  return [$net getName]
}

# Patch lines: net NAME; cell NAME MASTER near INSTANCE PIN=NET ...; connect INSTANCE/PIN NET
set new_nets {}
set cells {}
set moves {}
set line_number 0
set channel [open $patch_file]
foreach line [split [read $channel] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} continue
  set where "$patch_file:$line_number"
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} { fail "$where: net takes one name" }
      set name [lindex $words 1]
      if {[find_object Net $name] ne "NULL" || [dict exists $new_nets $name]} { fail "$where: net $name exists already" }
      dict set new_nets $name {}
    }
    cell {
      if {[llength $words] < 6 || [lindex $words 3] ne "near"} { fail "$where: cell takes a name, a master, near INSTANCE and its pins" }
      lassign $words - name master - anchor
      if {[find_object Inst $name] ne "NULL" || [dict exists $cells $name]} { fail "$where: instance $name exists already" }
      set object [$db findMaster $master]
      if {$object eq "NULL"} { fail "$where: no master $master" }
      if {[string match *_SL $master] || [string match *SL_* $master]} { fail "$where: $master is an SLVT cell" }
      set near [find_object Inst $anchor]
      if {$near eq "NULL"} { fail "$where: no instance $anchor to place $name near" }
      set pins {}
      foreach binding [lrange $words 5 end] {
        if {![regexp {^([A-Za-z0-9]+)=(.+)$} $binding -> pin net]} { fail "$where: $binding is not PIN=NET" }
        if {[dict exists $pins $pin]} { fail "$where: pin $pin given twice" }
        dict set pins $pin [patch_net $net $where]
      }
      set signal {}
      foreach mterm [$object getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend signal [$mterm getName]
      }
      if {[lsort [dict keys $pins]] ne [lsort $signal]} { fail "$where: $master needs exactly the pins [lsort $signal]" }
      dict set cells $name [list $object $near $pins $where]
    }
    connect {
      if {[llength $words] != 3} { fail "$where: connect takes INSTANCE/PIN and a net" }
      set target [lindex $words 1]
      set slash [string last "/" $target]
      set inst [find_object Inst [string range $target 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { fail "$where: no instance in $target" }
      set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} { fail "$where: $target is not a signal input" }
      lappend moves [list $iterm [patch_net [lindex $words 2] $where] $where]
    }
    default { fail "$where: unknown statement [lindex $words 0]" }
  }
}
close $channel
if {![dict size $cells]} { fail "$patch_file adds no cell" }

# Every new net has exactly one driver among the new cells and at least one load
dict for {name unused} $new_nets {
  set drivers 0
  set loads 0
  dict for {cell entry} $cells {
    lassign $entry master near pins
    dict for {pin net} $pins {
      if {$net ne $name} continue
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq $name} { incr loads }
  }
  if {$drivers != 1 || !$loads} { fail "new net $name has $drivers drivers and $loads loads" }
}

# Timing before the change, on the placement estimate
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "eco_cells before: setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Every start cell but the fill, as it stands
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco_cells: [dict size $before] start cells without fill"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New nets and cells, each cell first at its anchor's place
set touched {}
foreach name [dict keys $new_nets] {
  dict set touched $name [odb::dbNet_create $block $name]
}
dict for {name entry} $cells {
  lassign $entry master near pins
  # Flat names keep their brackets escaped, as the synthesized cells' names are
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  $inst setLocation {*}[$near getLocation]
  $inst setOrient [$near getOrient]
  $inst setPlacementStatus PLACED
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net_name $net
  }
}
foreach move $moves {
  lassign $move iterm name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $name]
  $iterm connect $net
  dict set touched $name $net
}
global_connect

# Legal sites for the new cells only: every start cell is locked around the legalizer
set new_insts {}
dict for {name entry} $cells {
  dict set new_insts [[find_object Inst $name] getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_insts [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq "PLACED"} { $inst setPlacementStatus PLACED }
}
set report [open $out/eco_cells_placed.txt w]
puts $report "cell\tmaster\tx_um\ty_um\tanchor\tdistance_um"
dict for {name entry} $cells {
  lassign $entry master near
  set inst [find_object Inst $name]
  lassign [$inst getLocation] x y
  lassign [$near getLocation] ax ay
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%s\t%.3f" $name [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$near getName] [ord::dbu_to_microns [expr {abs($x - $ax) + abs($y - $ay)}]]]
}
close $report

# No start cell moved or changed
set changed 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "start cell $name was removed" }
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {$now ne $entry} {
    incr changed
    if {$changed <= 10} { puts "eco_cells: start cell $name changed: $entry -> $now" }
  }
}
if {$changed} { fail "$changed start cells moved or changed" }
puts "eco_cells: [dict size $cells] cells added, all [dict size $before] start cells in place"

# Fill again, with the final stage's masters
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Neighbours: a wire of another net on M1 or M2, or a via from either, inside a new cell can cover the
# access to its pins, so such nets lose their wires and are routed again with the touched nets. Held
# on M2 over the cells, 15 violations stayed for good in the first scratch route; with 0.1 um round
# each cell, 248 nets were released, nearly all for shapes on the pins of the cells next door, which
# the router holds as routed and keeps its spacing from.
set margin [ord::microns_to_dbu $cells_release_margin]
set boxes {}
dict for {name entry} $cells {
  set box [[find_object Inst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
}
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set over 0
  $itr begin $wire
  while {!$over && [$itr getNextPath $path]} {
    while {!$over && [$itr getNextShape $shape]} {
      set object [$shape cget -shape]
      if {[$object isVia]} {
        set via [$object getTechVia]
        if {$via eq "NULL"} { set via [$object getVia] }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$object getTechLayer] getRoutingLevel]
      }
      if {$level < 1 || $level > 2} continue
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$object xMax] > $x1 && [$object xMin] < $x2 && [$object yMax] > $y1 && [$object yMin] < $y2} { set over 1 }
      }
    }
  }
  if {$over} { lappend released $net }
}
foreach net $released {
  dict set touched [$net getName] $net
}
puts "eco_cells: [llength $released] neighbour nets routed again: [join [lmap net $released {$net getName}] {, }]"

# The touched nets lose their wires and get new guides
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_cells: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $out/eco_cells_congestion.rpt
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    fail "net $name has no global route after the ECO"
  }
}
puts "eco_cells: every touched net has a global route"

# Timing after the change, on the placement estimate, and the new paths by name
estimate_parasitics -placement
puts [format "eco_cells after: setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach net [lsort [dict keys $new_nets]] {
  if {![regexp {_(retx_n|miss_far|fresh_n)$} $net]} continue
  report_checks -through [get_nets $net] -path_delay max -format full_clock_expanded -fields {capacitance slew fanout}
  report_checks -through [get_nets $net] -path_delay min -format full_clock_expanded
}
dict for {name entry} $cells {
  if {![string match {*$_DFF*} $name]} continue
  set pin [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
  report_checks -to $pin -path_delay max -format full_clock_expanded
  report_checks -to $pin -path_delay min -format full_clock_expanded
}

# The inputs of the detailed route in the scratch window, as the spare ECO writes them
set channel [open $out/eco_spare_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $out/eco_spare_touched.guide w]
dict for {name net} $touched {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  puts $channel $name
  puts $channel "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $channel ")"
}
close $channel
set channel [open $out/eco_spare_cells.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $channel [list [$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
close $channel
write_def $out/eco_spare_patched.def
puts "eco_cells: the patched DEF goes to the detailed route, with the guides of [dict size $touched] touched nets"
