# Scan stitching by location after global placement: seven chains on the core clock, one on the ring clock
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

read_db build/tre_engine/4a_gplace.odb
set block [ord::get_db_block]

# Scan flops by domain
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} { fail "scan flop [$inst getName] is clocked from '$domain'" }
  set box [$inst getBBox]
  dict lappend flops $domain [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan_stitch: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# Order within a strip: down its west half and up its east half in bands of 5 um,
# alternating direction from band to band, so that a chain starts and ends near the north edge
set band [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
proc band_order {cells band descending} {
  set keyed {}
  foreach cell $cells {
    lassign $cell name x y
    set row [expr {$y / $band}]
    if {$descending} { set row [expr {-$row}] }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc strip_order {cells band} {
  set sorted [lsort -integer -index 1 $cells]
  set half [expr {[llength $sorted] / 2}]
  concat [band_order [lrange $sorted 0 [expr {$half - 1}]] $band 1] [band_order [lrange $sorted $half end] $band 0]
}

# Seven strips of equal count from west to east on the core clock, one chain on the ring clock
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set core_chains 7
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [strip_order [lrange $core_flops $first $last] $band]
}
lappend chains [strip_order [dict get $flops ring_clk] $band]

# A chain never ends on a register that captures from the other clock or from an asynchronous
# input (a synchronizer's first stage, or the held data of the ring handshake), which the crossing
# check would take for a second path into that stage
proc captures_foreign {inst domain} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n ring_rst_n}} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        if {[clock_source [[$driver findITerm CLK] getNet]] ne $domain} { return 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return 0
}

set block_domains [list clk clk clk clk clk clk clk ring_clk]
set ordered {}
foreach chain $chains domain $block_domains {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![captures_foreign [$block findInst [lindex $chain $last]] $domain]} break
  }
  if {$last < 0} { fail "every flop of a $domain chain captures from another domain" }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend ordered $chain
}

# Stitch: scan_in[i] to the first scan input, each output to the next scan input, the last to scan_out[i]
set index 0
foreach chain $ordered {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "no scan port for chain $index" }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach name $chain {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    set loop [$scan_in getNet]
    $scan_in disconnect
    if {$loop ne "NULL" && [llength [$loop getITerms]] == 0 && [llength [$loop getBTerms]] == 0} {
      odb::dbNet_destroy $loop
    }
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low: drop the tie and drive the port from the chain
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
  }
  $out_port connect $previous
  puts "scan_stitch: chain $index, [llength $chain] flops, ends on [lindex $chain end]"
  incr index
}

# Every scan input now comes from a port or from another flop
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { fail "[$inst getName] has no scan input" }
  if {[$net getName] eq [[[$inst findITerm QN] getNet] getName]} { fail "[$inst getName] still loops back on itself" }
}

write_db build/tre_engine/4b_stitch.odb
write_verilog build/tre_engine/4b_stitch.v
