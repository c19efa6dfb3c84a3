# Spare cells for metal-only ECOs, in groups on a regular grid and fixed before legalization
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Free spans: every row and every fixed cell in it (taps, end caps), by row origin
set rows {}
set fixed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# First free span of a width at or after x in a row, or -1
proc free_x {fixed y x x1 width} {
  set taken [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
  foreach span $taken {
    lassign $span s0 s1
    if {$s1 <= $x || $s0 >= $x + $width} continue
    set x $s1
  }
  return [expr {$x + $width <= $x1 ? $x : -1}]
}

set groups 0
set cells 0
set area 0.0
set report [open build/tre_engine/spare_cells.txt w]
puts $report "name\tmaster\tx_um\ty_um\tgroup"
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format "spare_%02d_%02d" $column $row_index]
    set masters {}
    foreach {name count} $spare_group {
      lappend masters {*}[lrepeat $count $name]
    }
    if {($column + $row_index) % $spare_flop_every == 0} { lappend masters $spare_flop }
    lappend masters TIELOx1_ASAP7_75t_L
    set width 0
    foreach name $masters {
      set master [$db findMaster $name]
      if {$master eq "NULL"} { fail "no spare master $name" }
      incr width [$master getWidth]
    }

    # The grid point, or the nearest row that has room for the whole group; rows stop at the macro halos
    set x [expr {[$core xMin] + round(($column + 0.5) * $step_x) - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(($row_index + 0.5) * $step_y)}]
    set best ""
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 orient
      if {$row_x0 > $x || $row_x1 < $x + $width} continue
      set free [free_x $fixed $row_y $x $row_x1 $width]
      if {$free < 0} continue
      set distance [expr {abs($row_y - $y) + ($free - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $free $row_y $orient] }
    }
    if {$best eq ""} { fail "no room for spare group $group" }
    lassign $best distance x y orient

    # Cells side by side, every input on the group's tie cell
    set low [odb::dbNet_create $block "${group}_low"]
    set index 0
    foreach name $masters {
      set master [$db findMaster $name]
      regexp {^([A-Z]+\d*)x[\d]+_ASAP7_75t_([LR])$} $name -> function flavour
      set inst [odb::dbInst_create $block $master [string tolower "${group}_${function}_${flavour}_[incr index]"]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
        if {[$iterm isOutputSignal] && [regexp {^TIE} $name]} { $iterm connect $low }
      }
      dict lappend fixed $y [list $x [expr {$x + [$master getWidth]}]]
      puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $group]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr x [$master getWidth]
      incr cells
    }
    incr groups
  }
}
close $report

# Supplies first: global_connect skips a cell that is dont_touch. From here on no repair may size,
# buffer or remove a spare or its tie net.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setDoNotTouch 1 }
  }
}
puts [format "spare_cells: %d groups, %d cells, %.2f um2, sites in build/tre_engine/spare_cells.txt" $groups $cells $area]
