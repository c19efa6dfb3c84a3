# Detailed route of the spare ECO's touched nets alone, in a scratch session read from the patched DEF.
# Every other signal net becomes special, its wires and vias fixed special wiring, so that the
# router keeps them as they are and lays only the touched nets on their guides. Only the touched
# nets' wiring leaves this session (flow/eco_spare_splice.py); the patched DEF keeps every other wire.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set spare_threads 4
set_thread_count $spare_threads

if {![info exists ::env(TRE_SPARE_OUT)] || $::env(TRE_SPARE_OUT) eq ""} { fail "TRE_SPARE_OUT is not set" }
set out $::env(TRE_SPARE_OUT)
foreach file {eco_spare_patched.def eco_spare_touched.txt eco_spare_touched.guide eco_spare_rects.txt} {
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

# The DEF's RECT patches, which the wire path iterator does not return: net, layer and box (DBU), by
# the net's name without escapes
set rects {}
set channel [open $out/eco_spare_rects.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 6} { fail "unparsed line in eco_spare_rects.txt: $line" }
  lassign $line name layer x1 y1 x2 y2
  dict lappend rects [string map {\\ ""} $name] [list $layer $x1 $y1 $x2 $y2]
}
close $channel

# Held nets: each wire segment and via of the net as a special box of its own
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set held 0
set segments 0
set vias 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  set key [string map {\\ ""} $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set point [$shape cget -point]
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          odb::dbSBox_create $swire $via [$point x] [$point y] NONE
          incr vias
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          incr segments
        }
      }
    }
    if {[dict exists $rects $key]} {
      foreach rect [dict get $rects $key] {
        lassign $rect layer x1 y1 x2 y2
        set object [$tech findLayer $layer]
        if {$object eq "NULL"} { fail "net $name has a patch on unknown layer $layer" }
        odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
        incr patches
      }
      dict unset rects $key
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[dict size $rects]} { fail "patches of [dict size $rects] nets that hold no wires, such as [lindex [dict keys $rects] 0]" }
puts "eco_spare_route: $held nets held as special wiring, $segments segments, $vias vias, $patches patches"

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
