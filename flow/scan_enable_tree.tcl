# Scan enable buffer tree by strip, region and tile, each buffer at the centre of its loads
set block [ord::get_db_block]
set db [ord::get_db]

# Source: the port buffer on scan_en. Buffers that repair left below it are taken out, so that the
# tree starts from the flops themselves.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1 || ![regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  fail "scan_en has no single port buffer"
}
set source_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set loads {}
set old_buffers {}
set pending [list $source_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $source_net} { odb::dbNet_destroy $net }
}
puts "scan_enable_tree: [llength $loads] scan enable pins, [llength $old_buffers] repair buffers taken out"

# Halves of a set of loads, cut at the median of its longer side, until each piece has no more
# than the fanout and spans no more than the wire limit
proc split_tiles {loads fanout span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && $width + $height <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_tiles [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_tiles [lrange $sorted $half end] $fanout $span]
}

# A buffer at the centre of its loads, or at a given point, driving them; returns it as a load of the
# level above
proc drive {name master loads {point {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {[llength $point]} { lassign $point x y }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Strips of equal count from west to east as the chains have them, regions of equal count from south
# to north in each strip, and tiles in each region
set by_x [lsort -integer -index 1 $loads]
set count [llength $by_x]
set strip_inputs {}
set leaves 0
for {set strip 0} {$strip < $scan_enable_strips} {incr strip} {
  set strip_loads [lrange $by_x [expr {$strip * $count / $scan_enable_strips}] [expr {($strip + 1) * $count / $scan_enable_strips - 1}]]
  set by_y [lsort -integer -index 2 $strip_loads]
  set strip_count [llength $by_y]
  set region_inputs {}
  for {set region 0} {$region < $scan_enable_regions} {incr region} {
    set region_loads [lrange $by_y [expr {$region * $strip_count / $scan_enable_regions}] \
      [expr {($region + 1) * $strip_count / $scan_enable_regions - 1}]]
    set leaf_inputs {}
    set tile 0
    foreach tile_loads [split_tiles $region_loads $scan_enable_leaf_fanout [ord::microns_to_dbu $scan_enable_leaf_span]] {
      lappend leaf_inputs [drive "scan_en_leaf_${strip}_${region}_[incr tile]" $scan_enable_leaf_buffer $tile_loads]
    }
    incr leaves $tile
    lappend region_inputs [drive "scan_en_region_${strip}_${region}" $scan_enable_region_buffer $leaf_inputs]
  }
  lappend strip_inputs [drive "scan_en_strip_${strip}" $scan_enable_trunk_buffer $region_inputs]
}
set root [drive scan_en_root $scan_enable_trunk_buffer $strip_inputs]

# Feed from the port buffer to the root in pieces no longer than the feed span. The scan_en pin is at
# the north-east corner, about 195 um from the root, and a single piece gave 296 ps at the root at SS.
lassign [[[lindex $port_loads 0] getInst] getLocation] x0 y0
lassign $root input x1 y1
set pieces [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / [ord::microns_to_dbu $scan_enable_feed_span]))}]
for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
  set point [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
  set input [lindex [drive "scan_en_feed_$piece" $scan_enable_trunk_buffer [list [list $input {*}$point]] $point] 0]
}
$input connect $source_net
global_connect
puts [format "scan_enable_tree: %d feed, 1 root, %d strip, %d region and %d leaf buffers" [expr {max($pieces - 1, 0)}] \
  $scan_enable_strips [expr {$scan_enable_strips * $scan_enable_regions}] $leaves]
