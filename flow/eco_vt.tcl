# Vt ECO on the routed and timing-repaired database: the RVT cells on the data paths of the last
# setup misses take the LVT cell of the same function and drive. The two flavours share their
# outline, pins and obstructions and differ only in the implant layer (cell LEFs of the kit), so the
# routing stands as it is and the extracted parasitics of the ECO stage stay valid. A swap is kept
# only where the hold slack through the cell stays at the block's hold margin at every corner.
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count 4

set folder [expr {[info exists ::env(TRE_ECO_DIR)] ? $::env(TRE_ECO_DIR) : "build/tre_engine"}]
set source [expr {[info exists ::env(TRE_VT_SOURCE)] ? $::env(TRE_VT_SOURCE) : "6c_eco"}]
set parasitics [expr {[info exists ::env(TRE_VT_SPEF)] ? $::env(TRE_VT_SPEF) : "$folder/eco_end.spef"}]
foreach path [list $folder/$source.odb $parasitics] {
  if {![file exists $path]} { fail "eco_vt: $path not found" }
}
# Setup aim above 0, as the ECO stage's repair; hold kept at the ECO stage's margin
set vt_setup_margin 10.0
set vt_hold_margin 10.0
set vt_rounds 6

read_db $folder/$source.odb
source flow/read_libs.tcl
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $parasitics }
set block [ord::get_db_block]
source flow/eco_common.tcl
eco_figures "vt before"
set hold_start [expr {[sta::worst_slack_cmd min] * 1e12}]
# Where hold already lies under the margin, a swap may not take it lower
set hold_floor [expr {min($vt_hold_margin, $hold_start)}]

# The cell is passed as the timer's object, since its flat name holds brackets that a search by name
# cannot match
proc worst_hold_through {sta_inst} {
  set pins [get_pins -of_objects $sta_inst]
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

set swapped {}
set refused {}
set sta_cell {}
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $vt_setup_margin -sort_by_slack]
  if {[llength $paths] == 0} break
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      # A port has no cell
      set sta_pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      dict set sta_cell $inst_name [$sta_pin instance]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> function]} continue
      # Sequential and clock cells keep their flavour, as the tree and scan were built with them
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $function]} continue
      if {[lsearch -exact $candidates $inst_name] < 0 && ![dict exists $refused $inst_name]} {
        lappend candidates $inst_name
      }
    }
  }
  if {[llength $candidates] == 0} break
  set changed 0
  foreach inst_name $candidates {
    set inst [$block findInst $inst_name]
    set old_master [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_R$} $old_master -> function
    set new_master ${function}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $new_master] eq "NULL"} { dict set refused $inst_name "no $new_master"; continue }
    # The database's callbacks bring the timing graph along with the master
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    set hold [worst_hold_through [dict get $sta_cell $inst_name]]
    if {$hold < $hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      dict set refused $inst_name [format "hold %.1f ps" $hold]
      continue
    }
    lappend swapped "$inst_name $old_master $new_master"
    incr changed
  }
  puts [format "eco_vt: round %d, %d paths under %.1f ps, %d cells swapped, setup WNS %.1f ps" \
    $round [llength $paths] $vt_setup_margin $changed [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$changed == 0} break
}

foreach line $swapped { puts "eco_vt: swapped $line" }
dict for {name reason} $refused { puts "eco_vt: kept $name ($reason)" }
puts "eco_vt: [llength $swapped] cells swapped to LVT, [dict size $refused] kept"
set hold_end [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold_end < $hold_floor} { fail [format "eco_vt: hold WNS %.1f ps fell under %.1f ps" $hold_end $hold_floor] }
eco_figures "vt after"

# Every swapped cell keeps its place and outline
foreach line $swapped {
  set inst [$block findInst [lindex $line 0]]
  if {[[$inst getMaster] getName] ne [lindex $line 2]} { fail "eco_vt: [lindex $line 0] is not [lindex $line 2]" }
}
check_placement -verbose
write_db $folder/6d_vt.odb
write_verilog $folder/6d_vt.v
