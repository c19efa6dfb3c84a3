# Stage checks; each one stops the stage with a non-zero exit

proc fail {message} {
  puts "\[ERROR TRE-0001\] $message"
  exit 1
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    fail "timing constraints are incomplete"
  }

  # Spare flops have their clock on a tie cell, and check_setup lists them as unclocked
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set text [string trim [sta::redirect_string_end]]
  set spares 0
  set unclocked {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set pin [string trim $line]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set driver ""
    if {$inst ne "NULL" && [file tail $pin] eq "CLK" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set output [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$output ne "NULL"} { set driver [[[$output getInst] getMaster] getName] }
    }
    if {[string match spare_* $pin] && [regexp {^TIE} $driver]} {
      incr spares
      continue
    }
    lappend unclocked $pin
  }
  if {[llength $unclocked]} {
    puts $text
    fail "[llength $unclocked] register clock pins unclocked, such as [lindex $unclocked 0]"
  }
  puts "check_constrained: clean, $spares spare flops with their clocks tied off"
}

# Every macro placed, fixed, inside the core, on the site grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
      fail "macro $name at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) is off the placement grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { fail "macros $name and $other overlap" }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {![llength $boxes]} { fail "no macro found" }
  puts "check_macros: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin of every instance on its net, and each net's grid whole
proc check_supplies {{grid 1}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr unconnected
        if {$unconnected <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$unconnected} { fail "$unconnected supply pins unconnected" }
  if {$grid} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} { fail "supply $net: $message" }
    }
  }
  puts "check_supplies: every supply pin connected"
}

# Read an SDC and stop on any name in it that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { fail "$file: $message" }
  set unmatched [regexp -all -line {STA-03[5-6]\d|STA-0471} $text]
  if {$unmatched} { fail "$file: $unmatched constraints match nothing" }
  puts "read_constraints: $file, every name matched"
}

# Clock domain of a net, traced back through buffers, inverters and clock gates to a port;
# without gates, a net behind a clock gate has none
proc clock_source {net {through_gates 1}} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {!$through_gates} { return "" }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
