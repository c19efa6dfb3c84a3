# The router's own DRC check of the spare ECO's result, with every net regular, over tiles that hold
# wiring of a rerouted net, judging the violations that involve a rerouted net (the touched nets and any
# held net that the scratch router changed, eco_spare_rerouted.txt). The scratch session holds only the
# nets with wiring near the touched nets' guides, and the router may leave its guides, so this check
# reads the whole result. It judges every short on a rerouted net, and every violation between a
# rerouted net and a net that no scratch session held, which the scratch router could not see. Other
# findings on rerouted nets lie between nets that the scratch router held and checked without a
# violation, or on one net alone; they are listed and not judged, since this check reports such
# findings by the hundred on the nets that the ECO left alone, on which the start passes the
# sign-off's routing check, and that check judges the result. The check's memory grows with its box, about 6 MB per um2 on this block, so
# one box round nets in both lanes would not fit the machine; tiles of drc_tile um keep each call near
# 6 GB. In the same tiles it also lists violations between nets that the ECO did not route again; the
# start passes the sign-off's routing check with those, so they are counted apart and not judged here.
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

# Tiles that hold a wire shape of a rerouted net, or lie within 2 um of one
set drc_tile 25
set tile [ord::microns_to_dbu $drc_tile]
set margin [ord::microns_to_dbu 2]
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set tiles {}
set channel [open $out/eco_spare_rerouted.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
# The list gives flat names without escapes; the database and the check's report escape brackets
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { fail "rerouted net $name is not in the result" }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set object [$shape cget -shape]
      for {set i [expr {([$object xMin] - $margin) / $tile}]} {$i <= ([$object xMax] + $margin) / $tile} {incr i} {
        for {set j [expr {([$object yMin] - $margin) / $tile}]} {$j <= ([$object yMax] + $margin) / $tile} {incr j} {
          dict set tiles $i,$j 1
        }
      }
    }
  }
}
if {![dict size $tiles]} { fail "no wiring on the rerouted nets" }
if {[$block getGCellGrid] eq "NULL"} { fail "the result has no gcell grid for the check" }
set rerouted {}
foreach name $names { dict set rerouted [string map {\\ {}} $name] 1 }

# The nets that a scratch session held or routed: the router checked the new wiring against these
set seen {}
foreach file [concat [glob -nocomplain $out/eco_spare_near.txt $out/eco_spare_touched.txt] \
    [glob -nocomplain $out/part_*/eco_spare_near.txt $out/part_*/eco_spare_touched.txt]] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] "\n"] { dict set seen [string map {\\ {}} $name] 1 }
  close $channel
}
if {![dict size $seen]} { fail "no list of the nets that the scratch sessions held" }

# One check a tile. A violation on a tile's edge can be reported by both tiles, so each is kept once by
# its type, box and nets.
set judged {}
set alone {}
set others {}
set index 0
foreach key [lsort [dict keys $tiles]] {
  lassign [split $key ,] i j
  set box [list [expr {$i * $tile}] [expr {$j * $tile}] [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}]]
  set report $out/eco_spare_check_drc_[incr index].rpt
  drt::check_drc -box $box -output_file $report -marker_name eco_spare_$index
  set category [$block findMarkerCategory eco_spare_$index]
  if {$category eq "NULL"} { fail "the DRC check of tile $key wrote no marker category" }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set starts {}
  foreach entry [regexp -all -inline -indices {violation type: } $text] {
    lappend starts [lindex $entry 0]
  }
  lappend starts [string length $text]
  set count 0
  for {set k 0} {$k < [llength $starts] - 1} {incr k} {
    set block_text [string range $text [lindex $starts $k] [expr {[lindex $starts [expr {$k + 1}]] - 1}]]
    if {![regexp {violation type: ([^\n]+)} $block_text -> type]} { fail "unparsed violation in $report" }
    if {![regexp {bbox = ([^\n]+)} $block_text -> where]} { fail "violation without a box in $report" }
    set nets [lsort [lmap match [regexp -all -inline {net:\S+} $block_text] {string range $match 4 end}]]
    set mine [lmap net $nets {expr {[dict exists $rerouted [string map {\\ {}} $net]] ? $net : [continue]}}]
    set unseen [lmap net $nets {expr {[dict exists $seen [string map {\\ {}} $net]] ? [continue] : $net}}]
    incr count
    if {[llength $mine] && ($type eq "Short" || [llength $unseen])} {
      dict set judged [list $type $where $nets] 1
    } elseif {[llength $mine]} {
      dict set alone [list $type $where $nets] 1
    } else {
      dict set others [list $type $where $nets] 1
    }
  }
  if {$count != [$category getMarkerCount]} {
    fail "$report lists $count violations and the check counted [$category getMarkerCount]"
  }
}
dict for {key unused} $judged {
  lassign $key type where nets
  puts "eco_spare_drc: $type between [join $nets { and }] at $where"
}
dict for {key unused} $alone {
  lassign $key type where nets
  puts "eco_spare_drc: $type on $nets at $where, between nets that the scratch router checked, not judged"
}
puts [format "eco_spare_drc: %d shorts or violations between a rerouted net and a net that the scratch router did not see, %d others on rerouted nets, %d on other nets, in %d tiles of %d um" \
  [dict size $judged] [dict size $alone] [dict size $others] [dict size $tiles] $drc_tile]
if {[dict size $judged]} { fail "[dict size $judged] shorts or violations with unseen nets on the rerouted nets, listed in $out/eco_spare_check_drc_*.rpt" }
