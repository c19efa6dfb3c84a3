# The router's own DRC check of the spare ECO's result, with every net regular, over the box of the
# rerouted nets' wiring and 2 um round it, judging the violations that involve a rerouted net (the
# touched nets and any held net that the scratch router changed, eco_spare_rerouted.txt). The scratch
# session holds only the nets with wiring near the touched nets' guides, and the router may leave its
# guides, so this check reads the whole result. In the same box it also lists violations between nets
# that the ECO did not route again; the start passes the sign-off's routing check with those, so
# they are counted apart and not judged here.
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

if {![info exists ::env(TRE_SPARE_OUT)] || $::env(TRE_SPARE_OUT) eq ""} { fail "TRE_SPARE_OUT is not set" }
set out $::env(TRE_SPARE_OUT)
foreach file {eco_spare.odb eco_spare_rerouted.txt} {
  if {![file isfile $out/$file]} { fail "$out/$file not found" }
}
read_db $out/eco_spare.odb
set block [ord::get_db_block]

# The box of every wire shape of the rerouted nets, and 2 um around it
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set box {}
set channel [open $out/eco_spare_rerouted.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "rerouted net $name is not in the result" }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set object [$shape cget -shape]
      set edges [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
      if {![llength $box]} {
        set box $edges
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
          [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
      }
    }
  }
}
if {![llength $box]} { fail "no wiring on the rerouted nets" }
set margin [ord::microns_to_dbu 2]
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
if {[$block getGCellGrid] eq "NULL"} { fail "the result has no gcell grid for the check" }

drt::check_drc -box $box -output_file $out/eco_spare_check_drc.rpt -marker_name eco_spare
set category [$block findMarkerCategory eco_spare]
if {$category eq "NULL"} { fail "the DRC check wrote no marker category" }
set rerouted {}
foreach name $names { dict set rerouted $name 1 }
set channel [open $out/eco_spare_check_drc.rpt]
set text [read $channel]
close $channel
set judged 0
set others 0
foreach entry [lrange [regexp -all -inline -indices {violation type: } $text] 0 end] {
  lappend starts [lindex $entry 0]
}
lappend starts [string length $text]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set block_text [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
  if {![regexp {violation type: ([^\n]+)} $block_text -> type]} { fail "unparsed violation in eco_spare_check_drc.rpt" }
  set nets [lmap match [regexp -all -inline {net:\S+} $block_text] {string range $match 4 end}]
  set mine [lmap net $nets {expr {[dict exists $rerouted $net] ? $net : [continue]}}]
  if {[llength $mine]} {
    incr judged
    regexp {bbox = ([^\n]+)} $block_text -> where
    puts "eco_spare_drc: $type between [join $nets { and }] at $where"
  } else {
    incr others
  }
}
if {$judged + $others != [$category getMarkerCount]} {
  fail "the report lists [expr {$judged + $others}] violations and the check counted [$category getMarkerCount]"
}
puts [format "eco_spare_drc: %d violations on rerouted nets and %d between other nets, in the box %.3f %.3f %.3f %.3f um" \
  $judged $others {*}[lmap value $box {ord::dbu_to_microns $value}]]
if {$judged} { fail "$judged violations on the rerouted nets, listed in $out/eco_spare_check_drc.rpt" }
