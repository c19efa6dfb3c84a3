# Metal-only ECO: the gates of a patch on free spare cells, then an incremental reroute
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl

# A new gate takes a free spare only where each of its nets has a pin within the reach (um). Groups
# stand 19.7 um apart across and 15.7 um upward, so 40 um keeps about ten groups in range of a point
# away from the macros, and a few more gates in one place still map.
set spare_reach 40
set spare_threads 4
set_thread_count $spare_threads
# Wires of other nets this close (um) to a used spare are routed again with the ECO's nets
set spare_release_margin 0.1

foreach name {TRE_SPARE_PATCH TRE_SPARE_START TRE_SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set patch_file $::env(TRE_SPARE_PATCH)
set start $::env(TRE_SPARE_START)
set out $::env(TRE_SPARE_OUT)
set detailed [expr {![info exists ::env(TRE_SPARE_DETAILED)] || $::env(TRE_SPARE_DETAILED) ne "0"}]
foreach file [list $patch_file $start] {
  if {![file isfile $file]} { fail "$file not found" }
}

# The start database stays as it is: every output goes to a folder of its own
if {[file normalize $out] eq [file normalize [file dirname $start]]} {
  fail "the output folder $out holds the start database"
}
file mkdir $out

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# Flat names with brackets are escaped in the database, bus bits are not
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
  return $object
}

# Patch lines: net NAME, gate LABEL FUNCTION PIN=NET ..., connect INSTANCE/PIN NET
set new_nets {}
set gates {}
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
    gate {
      if {[llength $words] < 4} { fail "$where: gate takes a label, a function and its pins" }
      set pins {}
      foreach binding [lrange $words 3 end] {
        if {![regexp {^([A-Za-z0-9]+)=(.+)$} $binding -> pin net]} { fail "$where: $binding is not PIN=NET" }
        if {[dict exists $pins $pin]} { fail "$where: pin $pin given twice" }
        dict set pins $pin $net
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins $where]
    }
    connect {
      if {[llength $words] != 3} { fail "$where: connect takes INSTANCE/PIN and a net" }
      set target [lindex $words 1]
      set slash [string last "/" $target]
      lappend moves [list [string range $target 0 [expr {$slash - 1}]] [string range $target [expr {$slash + 1}] end] \
        [lindex $words 2] $where]
    }
    default { fail "$where: unknown statement [lindex $words 0]" }
  }
}
close $channel
if {![llength $gates] && ![llength $moves]} { fail "$patch_file holds no change" }

# Spare masters by function (INV, NAND2, NOR2, AO22) and flavour; the scan flop is left out, because a
# flop would join a clock tree and a chain
set functions {}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+_ASAP7_75t_([LR])$} $master -> function flavour]} continue
  if {$function in {SDFH TIELO}} continue
  dict set functions $function $master 1
  dict set functions "${function}_$flavour" $master 1
  lappend spares $inst
}

# Nets named by the patch: every one exists or is new, and none is a spare's tie net
proc patch_net {name where} {
  global new_nets
  if {[dict exists $new_nets $name]} { return $name }
  set net [find_object Net $name]
  if {$net eq "NULL"} { fail "$where: net $name does not exist" }
  if {[string match spare_* [$net getName]] || [$net isSpecial]} { fail "$where: net $name is a supply or a spare's tie net" }
  return [$net getName]
}

# Check every gate against its function's pins
set checked {}
foreach gate $gates {
  lassign $gate label function pins where
  if {![dict exists $functions $function]} {
    fail "$where: no spare cell has function $function (spares: [lsort [dict keys $functions]])"
  }
  set master [$db findMaster [lindex [dict keys [dict get $functions $function]] 0]]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] }
  }
  if {[lsort [dict keys $pins]] ne [lsort [concat $inputs $output]]} {
    fail "$where: $function needs exactly the pins [concat $output $inputs]"
  }
  set resolved {}
  dict for {pin name} $pins {
    dict set resolved $pin [patch_net $name $where]
  }
  if {![dict exists $new_nets [dict get $resolved $output]]} {
    fail "$where: $label drives [dict get $resolved $output], which is not a new net of the patch"
  }
  lappend checked [list $label $function $resolved $output $where]
}
set gates $checked

# Moved pins: inputs of logic cells, each moved once
set checked {}
set moved_pins {}
foreach move $moves {
  lassign $move instance pin name where
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} { fail "$where: instance $instance does not exist" }
  if {[string match spare_* [$inst getName]]} { fail "$where: $instance is a spare cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$where: $instance has no pin $pin" }
  if {![$iterm isInputSignal]} { fail "$where: $instance/$pin is not a signal input" }
  if {[dict exists $moved_pins $iterm]} { fail "$where: $instance/$pin is moved twice" }
  dict set moved_pins $iterm 1
  lappend checked [list $iterm [patch_net $name $where] $where]
}
set moves $checked

# Every new net gets exactly one driver and at least one load
dict for {name unused} $new_nets {
  set drivers 0
  set loads 0
  foreach gate $gates {
    lassign $gate label function resolved output
    dict for {pin net} $resolved {
      if {$net ne $name} continue
      if {$pin eq $output} { incr drivers } else { incr loads }
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq $name} { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { fail "new net $name has $drivers drivers and $loads loads" }
}

# Pin positions of each net after the change, without the gates; the gates add theirs as they are mapped
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points {}
foreach gate $gates {
  foreach net [dict values [lindex $gate 2]] {
    if {[dict exists $points $net]} continue
    set list {}
    if {![dict exists $new_nets $net]} {
      set object [$block findNet $net]
      foreach iterm [$object getITerms] {
        if {![dict exists $moved_pins $iterm]} { lappend list [pin_centre [$iterm getBBox]] }
      }
      foreach bterm [$object getBTerms] {
        lappend list [pin_centre [$bterm getBBox]]
      }
    }
    dict set points $net $list
  }
}
foreach move $moves {
  lassign $move iterm net
  if {![dict exists $points $net]} { dict set points $net {} }
  dict lappend points $net [pin_centre [$iterm getBBox]]
}

# Free spares: every input still on its group's tie net and the output open
set free {}
foreach inst $spares {
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} { set open 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set open 0 }
  }
  if {$open} { dict set free [$inst getName] [list $inst [pin_centre [$inst getBBox]]] }
}

# Nearest free spare: the cost is the sum over the gate's nets of the distance to that net's nearest
# pin, and every net must have a pin within the reach. A gate whose nets have no pin yet (it joins
# only other new gates) waits for them.
set reach [ord::microns_to_dbu $spare_reach]
set mapping {}
set waiting $gates
while {[llength $waiting]} {
  set still {}
  foreach gate $waiting {
    lassign $gate label function resolved output where
    set located {}
    foreach net [lsort -unique [dict values $resolved]] {
      if {[llength [dict get $points $net]]} { lappend located $net }
    }
    if {![llength $located]} {
      lappend still $gate
      continue
    }
    set best ""
    set nearest ""
    dict for {name entry} $free {
      lassign $entry inst centre
      if {![dict exists $functions $function [[$inst getMaster] getName]]} continue
      lassign $centre x y
      set cost 0
      set worst 0
      foreach net $located {
        set distance ""
        foreach point [dict get $points $net] {
          set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$distance eq "" || $d < $distance} { set distance $d }
        }
        incr cost $distance
        if {$distance > $worst} { set worst $distance }
      }
      if {$nearest eq "" || $worst < $nearest} { set nearest $worst }
      if {$worst > $reach} continue
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $worst $name $inst $centre] }
    }
    if {$best eq ""} {
      set seen [expr {$nearest eq "" ? "none free" : "the nearest free one has a net [ord::dbu_to_microns $nearest] um away"}]
      fail "$where: no free $function spare within $spare_reach um of every net of $label ($seen)"
    }
    lassign $best cost worst name inst centre
    dict unset free $name
    foreach net [dict values $resolved] { dict lappend points $net $centre }
    lappend mapping [list $label $function $inst $resolved $output $cost $worst]
  }
  if {[llength $still] == [llength $waiting]} {
    fail "[join [lmap gate $still {lindex $gate 0}] {, }] reach no existing pin through the patch's nets"
  }
  set waiting $still
}

set report [open $out/eco_spare_map.txt w]
puts $report "gate\tfunction\tspare\tmaster\tx_um\ty_um\tnet_distance_um\tworst_net_um"
foreach entry $mapping {
  lassign $entry label function inst resolved output cost worst
  lassign [pin_centre [$inst getBBox]] x y
  set line [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $label $function [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost] [ord::dbu_to_microns $worst]]
  puts $report $line
  puts "eco_spare: $line"
}
close $report

# Timing before the change, on the placement estimate in both cases so that the two figures compare
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
proc spare_timing {label} {
  global moves
  estimate_parasitics -placement
  set figures [format "setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts "eco_spare $label: $figures"
  foreach move $moves {
    set iterm [lindex $move 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "eco_spare %s: %s setup slack %.1f ps, hold slack %.1f ps" $label [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
spare_timing before


# Every cell as it stands, for the check that nothing moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New nets, the spares' inputs off their tie nets and onto the patch's nets, then the moved pins.
# The spares and their tie nets are dont_touch, which odb enforces on every connection (ODB-0370), so
# each is released for its own edit and marked again after it.
set touched {}
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
foreach entry $mapping {
  lassign $entry label function inst resolved output
  set tie [[$inst findITerm [lindex [lsearch -all -inline -not [dict keys $resolved] $output] 0]] getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  dict set touched [$tie getName] $tie
  dict for {pin name} $resolved {
    set iterm [$inst findITerm $pin]
    set net [$block findNet $name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    dict set touched $name $net
  }
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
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

# The touched nets lose their wires, so that the router lays them again on the new guides
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_spare: [llength $mapping] spares used, [llength $moves] pins moved, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $out/eco_spare_congestion.rpt
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    fail "net $name has no global route after the ECO"
  }
}
puts "eco_spare: every touched net has a global route"

# The detailed route runs in a session of its own (flow/eco_spare_route.tcl), on this session's DEF,
# with every untouched net held as fixed special wiring. The router on the whole routed database
# rerouted the die: R18's ECO stage held 46.6 GB at eight threads, and this script's first attempt at
# four threads grew to 40 GB at a fifth of its first pass and was stopped by the kernel.
if {$detailed} {
  # Neighbours: a wire of another net on M1 or M2 over a used spare can cover the access to its pins,
  # and held fixed it left a short on M2 at a spare's output in the first such run. Nets with a
  # segment on M1 or M2, or a via from either, within the margin of a used spare lose their wires and
  # are routed again with the touched nets, on their own guides.
  set margin [ord::microns_to_dbu $spare_release_margin]
  set boxes {}
  foreach entry $mapping {
    set box [[lindex $entry 2] getBBox]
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
    if {![llength [$net getGuides]]} { fail "net [$net getName] over a used spare has no guide to be routed again" }
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
  }
  puts "eco_spare: [llength $released] neighbour nets routed again: [join [lmap net $released {$net getName}] {, }]"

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
  dict for {name entry} $before {
    lassign $entry location orient master status
    puts $channel [list $name [lindex $location 0] [lindex $location 1] $orient $master $status]
  }
  close $channel
} else {
  puts "eco_spare: detailed routing switched off, the touched nets keep only their global route"
}

# Metal only: the same cells, masters and places as at the start
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    if {$changed <= 10} { puts "eco_spare: cell $name added or changed" }
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  fail "$changed cells added or changed and [expr {[dict size $before] - [llength [$block getInsts]]}] removed by a metal-only ECO"
}
puts "eco_spare: all [dict size $before] cells in their start places with their start masters"
check_placement -verbose
spare_timing after

if {$detailed} {
  write_def $out/eco_spare_patched.def
  puts "eco_spare: the patched DEF goes to the detailed route, with the guides of [dict size $touched] touched nets"
} else {
  write_db $out/eco_spare.odb
  write_def $out/eco_spare.def
  write_verilog $out/eco_spare.v
}
