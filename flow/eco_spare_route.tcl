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
# by spare_near_margin on every side. The router's memory grows with the routed nets that the window
# holds, so the margin is one gcell; wires that the router lays outside it are read by the DRC check
# of the whole result (flow/eco_spare_drc.tcl).
set spare_near_margin 0.5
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
# Every wire and via shape of a net, as a sorted list of layer and box, to see whether the router
# changed a held net
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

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
# Nets of pins that had no access point in an earlier attempt (eco_spare_hidden.txt, INSTANCE/PIN a
# line) are left out like the far nets
set hidden {}
if {[file isfile $out/eco_spare_hidden.txt]} {
  set channel [open $out/eco_spare_hidden.txt]
  foreach pin [split [string trim [read $channel]] "\n"] {
    if {$pin eq ""} continue
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
      puts "eco_spare_route: pin $pin of an earlier attempt has no net to leave out, passed over"
      continue
    }
    dict set hidden [$net getName] 1
  }
  close $channel
}
puts "eco_spare_route: [dict size $hidden] nets left out for pins without access point"

set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]

# Held nets that an earlier attempt named in a violation with a routed net, or that the router moved
# out of the window (eco_spare_release.txt, a net a line), are routed again, inside the gcells of
# their own wiring and one gcell round them. Those gcells, with the margin, join the window, so that
# the nets beside the new wiring are held too.
set release_cells {}
if {[file isfile $out/eco_spare_release.txt]} {
  set channel [open $out/eco_spare_release.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net ne "NULL"} { set name [$net getName] }
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $touched $name] || [dict exists $hidden $name]} {
      puts "eco_spare_route: net $name of an earlier attempt cannot be routed again here, passed over"
      continue
    }
    set cells {}
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        for {set i [expr {[$box xMin] / $spare_near_cell - 1}]} {$i <= [$box xMax] / $spare_near_cell + 1} {incr i} {
          for {set j [expr {[$box yMin] / $spare_near_cell - 1}]} {$j <= [$box yMax] / $spare_near_cell + 1} {incr j} {
            foreach layer $layers { dict set cells "$i $j $layer" 1 }
            for {set di [expr {-$margin / $spare_near_cell - 1}]} {$di <= $margin / $spare_near_cell + 1} {incr di} {
              for {set dj [expr {-$margin / $spare_near_cell - 1}]} {$dj <= $margin / $spare_near_cell + 1} {incr dj} {
                dict set near_cells [expr {$i + $di}],[expr {$j + $dj}] 1
              }
            }
          }
        }
      }
    }
    dict set release_cells $name $cells
  }
  close $channel
}

set near_nets {}
set signature {}
set far 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  set wire [$net getWire]
  set is_near 0
  if {$wire ne "NULL" && ![dict exists $hidden $name]} {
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
    dict set signature $name [wire_shapes $net]
    continue
  }
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setSpecial
  incr far
}
set released {}
set release_guides {}
dict for {name cells} $release_cells {
  set net [$block findNet $name]
  if {[lsearch -exact $near_nets $name] < 0} { fail "net $name to route again is not held in the window" }
  odb::dbWire_destroy [$net getWire]
  lappend release_guides $name "("
  foreach key [dict keys $cells] {
    lassign $key i j layer
    lappend release_guides "[expr {$i * $spare_near_cell}] [expr {$j * $spare_near_cell}] [expr {($i + 1) * $spare_near_cell}] [expr {($j + 1) * $spare_near_cell}] $layer"
  }
  lappend release_guides ")"
  dict set released $name $net
}
puts "eco_spare_route: [dict size $released] held nets routed again"
file copy -force $out/eco_spare_touched.guide $out/eco_spare_route.guide
set channel [open $out/eco_spare_route.guide a]
puts $channel [join $release_guides "\n"]
close $channel

set channel [open $out/eco_spare_near.txt w]
puts $channel [join $near_nets "\n"]
close $channel
puts "eco_spare_route: [dict size $near_cells] gcells in the window, [llength $near_nets] nets with wiring in it held as routed, $far other nets left out"

# Cells outside the window with no pin on a touched or held net leave the session, so that the
# router's pin access covers the window's cells and the held nets' ends only
set kept_nets $touched
foreach name $near_nets { dict set kept_nets $name 1 }
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[near_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $kept_nets [$net getName]]} {
      set used 1
      break
    }
  }
  if {$used || [$inst isDoNotTouch]} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco_spare_route: $removed cells outside the window left out, [llength [$block getInsts]] kept"

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $out/eco_spare_route.guide
detailed_route -output_drc $out/eco_spare_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# The scratch result is written before it is judged, so that a failed route can be read
write_def $out/eco_spare_scratch.def

# Every touched or released net with two pins or more is routed
set routed [dict merge $touched $released]
set unrouted {}
dict for {name net} $routed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { fail "touched nets left unrouted: [join $unrouted {, }]" }

# A held net that the router changed keeps the wiring that it had outside the window, and every new
# shape of it must lie inside the window, where every net beside it is held; outside it the router did
# not see the nets left out
set changed 0
set leaked {}
foreach name $near_nets {
  if {[dict exists $released $name]} continue
  set net [$block findNet $name]
  set now [wire_shapes $net]
  if {$now eq [dict get $signature $name]} continue
  incr changed
  set before {}
  foreach box [dict get $signature $name] { dict set before $box 1 }
  foreach box $now {
    if {[dict exists $before $box]} continue
    lassign $box x1 y1 x2 y2
    set inside 1
    for {set i [expr {$x1 / $spare_near_cell}]} {$i <= $x2 / $spare_near_cell} {incr i} {
      for {set j [expr {$y1 / $spare_near_cell}]} {$j <= $y2 / $spare_near_cell} {incr j} {
        if {![dict exists $near_cells $i,$j]} { set inside 0 }
      }
    }
    if {!$inside} {
      lappend leaked $name
      break
    }
  }
}
puts "eco_spare_route: $changed held nets changed by the router, [llength $leaked] of them beyond the window"
if {[llength $leaked]} { fail "held nets changed beyond the window: [join $leaked { }]" }

# The router's violations that involve a routed net fail the route. Others lie between held wiring and
# the pins of nets left out or held, as the router's check finds them on the start itself, and are
# counted apart.
set channel [open $out/eco_spare_drc.rpt]
set text [read $channel]
close $channel
set judged 0
set others 0
foreach entry [regexp -all -inline {violation type: [^\n]+\n\s*srcs:[^\n]*\n\s*bbox[^\n]*} $text] {
  set nets [lmap match [regexp -all -inline {net:\S+} $entry] {string range $match 4 end}]
  set mine [lmap net $nets {expr {[dict exists $routed $net] ? $net : [continue]}}]
  if {[llength $mine]} {
    incr judged
    puts "eco_spare_route: violation on a routed net: [string map {"\n" " "} $entry]"
  } else {
    incr others
    puts "eco_spare_route: violation between other nets: [string map {"\n" " "} $entry]"
  }
}
if {$judged + $others != [llength [regexp -all -inline {violation type:} $text]]} { fail "unparsed violation in $out/eco_spare_drc.rpt" }
if {$judged} { fail "the router left $judged violations on routed nets in $out/eco_spare_drc.rpt" }
puts "eco_spare_route: [dict size $touched] touched and [dict size $released] released nets routed, $others violations between other nets"
