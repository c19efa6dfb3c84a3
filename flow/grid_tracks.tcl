# Share of each layer's routing tracks in the core that the supply grid's wires and vias take
read_db $env(TRE_GRID_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Blocked stretches of each track
# A track is taken where a signal wire of minimum width on it would come closer to a supply shape
# than the layer's minimum spacing.
proc block_tracks {layer x0 y0 x1 y1} {
  global core taken
  set name [$layer getName]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $y0 $y1 $x0 $x1 [$layer getPitchY] [$core yMin] [$core xMin] [$core xMax]] across0 across1 along0 along1 pitch origin low high
  } else {
    lassign [list $x0 $x1 $y0 $y1 [$layer getPitchX] [$core xMin] [$core yMin] [$core yMax]] across0 across1 along0 along1 pitch origin low high
  }
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set along0 [expr {max($along0 - [$layer getSpacing], $low)}]
  set along1 [expr {min($along1 + [$layer getSpacing], $high)}]
  if {$along1 <= $along0} return
  set first [expr {int(ceil(double($across0 - $keep - $origin) / $pitch))}]
  set last [expr {int(floor(double($across1 + $keep - $origin) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    lappend taken($name,$track) [list $along0 $along1]
  }
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        block_tracks [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        block_tracks $layer [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
          [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]
      }
    }
  }
}

# Merged stretches against the core's track length
set report {}
foreach name $layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [expr {[$core dy] / [$layer getPitchY]}]
    set length [$core dx]
  } else {
    set tracks [expr {[$core dx] / [$layer getPitchX]}]
    set length [$core dy]
  }
  set blocked 0
  foreach key [array names taken $name,*] {
    set end -1
    foreach stretch [lsort -integer -index 0 $taken($key)] {
      lassign $stretch start stop
      if {$start > $end} {
        incr blocked [expr {$stop - $start}]
        set end $stop
      } elseif {$stop > $end} {
        incr blocked [expr {$stop - $end}]
        set end $stop
      }
    }
  }
  lappend report [format "%s %.1f%%" $name [expr {100.0 * $blocked / ($tracks * $length)}]]
}
puts "grid_tracks: [join $report {, }]"
