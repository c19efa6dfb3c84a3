# Detailed route of the spare ECO's touched nets, in a scratch session read from the patched DEF and
# cut down to a window round their guides. The nets with wiring in the window stay regular nets with
# their wiring and no guide, which the router keeps and checks the new wires against; every other
# signal net is left out. Held as fixed special wiring instead, the neighbours escaped the router's
# corner spacing check: with every other net special, its checker found none of the corner spacing
# violations that it found on the same result with every net regular. Only the wiring of the touched
# nets, and of any held net that the router changed, leaves this session (flow/eco_spare_splice.py).
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set spare_threads 4
set_thread_count $spare_threads

if {![info exists ::env(TRE_SPARE_OUT)] || $::env(TRE_SPARE_OUT) eq ""} { fail "TRE_SPARE_OUT is not set" }
set out $::env(TRE_SPARE_OUT)
foreach file {eco_spare_patched.def eco_spare_touched.txt eco_spare_touched.guide} {
  if {![file isfile $out/$file]} { fail "$out/$file not found" }
}

read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef build/tech/lef/fakeregfile_128x64.lef
read_def $out/eco_spare_patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched {}
set channel [open $out/eco_spare_touched.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "touched net $name is not in the patched DEF" }
  if {[$net getWire] ne "NULL"} { fail "touched net $name still has wires" }
  dict set touched $name $net
}
close $channel
if {![dict size $touched]} { fail "no touched nets" }

# The window: the gcells of the touched nets' guides (spare_near_cell, the gcell grid's step), widened
# by spare_near_margin on every side
set spare_near_margin 1.0
set spare_near_cell 570
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round($spare_near_margin * $dbu)}]
set near_cells {}
set channel [open $out/eco_spare_touched.guide]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x1 y1 x2 y2
  for {set i [expr {($x1 - $margin) / $spare_near_cell}]} {$i <= ($x2 + $margin) / $spare_near_cell} {incr i} {
    for {set j [expr {($y1 - $margin) / $spare_near_cell}]} {$j <= ($y2 + $margin) / $spare_near_cell} {incr j} {
      dict set near_cells $i,$j 1
    }
  }
}
close $channel
if {![dict size $near_cells]} { fail "no guide boxes in eco_spare_touched.guide" }
proc near_box {x1 y1 x2 y2} {
  upvar near_cells near_cells spare_near_cell cell
  for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
    for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
      if {[dict exists $near_cells $i,$j]} { return 1 }
    }
  }
  return 0
}

# Nets with a wire shape in the window stay regular nets with their wiring and no guide: the router
# keeps such wiring as it is and checks every new wire against it. Every other signal net loses its
# wiring here and becomes special, so that the router neither routes it nor checks against it; none
# of its shapes is within the margin of a guide.
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set near_nets {}
set far 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  set wire [$net getWire]
  set is_near 0
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {!$is_near && [$itr getNextPath $path]} {
      while {!$is_near && [$itr getNextShape $shape]} {
        set box [$shape cget -shape]
        set is_near [near_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$is_near} {
    lappend near_nets $name
    continue
  }
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setSpecial
  incr far
}
set channel [open $out/eco_spare_near.txt w]
puts $channel [join $near_nets "\n"]
close $channel
puts "eco_spare_route: [llength $near_nets] nets with wiring in the window held as routed, $far other nets left out"

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $out/eco_spare_touched.guide
detailed_route -output_drc $out/eco_spare_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Every touched net with two pins or more is routed
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { fail "touched nets left unrouted: [join $unrouted {, }]" }
if {[file size $out/eco_spare_drc.rpt] > 0} { fail "the router left violations in $out/eco_spare_drc.rpt" }
write_def $out/eco_spare_scratch.def
puts "eco_spare_route: [dict size $touched] touched nets routed"
