# Clock trees, the macros' clock pins hung on the register tree, then setup and hold repair
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count $place_threads

read_db build/tre_engine/4_place.odb
source flow/read_libs.tcl
read_constraints constraints/tre_engine.flow.sdc
source build/tech/platform/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# The tree builder would give the register files a macro tree of their own, clocked well ahead of
# the flops. Their clock pins leave the net until the register tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm [clock_source [$iterm getNet]]
    $iterm disconnect
  }
}

# Clock gate cloning
# The configuration copies of each lane sit beside their loads along the whole lane, and the tree
# that the builder hung below their one clock gate left leaf nets 190 um wide (R08: 170 ps of
# clock slew at TT against 60). Every clock gate whose registers spread wider than the limit is
# cloned once for each cluster-sized bucket of them, placed at the bucket's centre, so that each
# clone gets a compact tree and its clock pin joins the register tree.
set diameter [ord::microns_to_dbu $clock_spread_bucket]
set limit [ord::microns_to_dbu $clock_spread_limit]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] < 2} continue
  if {[llength [lsearch -all -not -regexp [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] {^(SDFH|DFF)}]]} continue
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  if {[tcl::mathfunc::max {*}$xs] - $x0 <= $limit && [tcl::mathfunc::max {*}$ys] - $y0 <= $limit} continue
  set buckets {}
  foreach iterm $sinks x $xs y $ys {
    dict lappend buckets "[expr {($x - $x0) / $diameter}],[expr {($y - $y0) / $diameter}]" [list $iterm $x $y]
  }
  set first 1
  dict for {key members} $buckets {
    set cx [expr {round([::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
    set cy [expr {round([::tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
    if {$first} {
      $gate setLocation $cx $cy
      set first 0
      continue
    }
    incr clones
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$clones"]
    set clone_net [odb::dbNet_create $block "[$gated getName]_clone_$clones"]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$clone findITerm GCLK] connect $clone_net
    foreach member $members { [lindex $member 0] connect $clone_net }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
  }
  puts [format "cts: %s gates registers over %.1f x %.1f um, %d clones" [$gate getName] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - $x0}]] [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - $y0}]] [expr {[dict size $buckets] - 1}]]
}
puts "cts: $clones clock gate clones"

# The clones share their original's enable and test enable, which then run the length of a lane
# (877 ps of slew at the copy gates' ENA pins before this repair), so those nets are buffered here.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement -max_displacement {1500 300}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load

# Each register file's clock pins get a buffer of their own beside the macro, driven from the
# net that feeds the nearest ungated leaf buffer of their clock, so that they arrive with the
# leaves. Hung on a leaf net itself, they loaded it to 106 ps of slew at TT in R08.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves [$net getName] [list $net [$iterm getInst] [clock_source $net 0]]
    }
  }
}
puts "cts: [dict size $leaves] leaf nets"
set macro_buffers 0
foreach {iterm source} $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach {name leaf} $leaves {
    lassign $leaf net driver domain
    if {$domain ne $source} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} { fail "no leaf of $source for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set leaf_buffer [lindex [dict get $leaves [$best getName]] 1]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name "clkbuf_macro_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  puts [format "cts: %s/%s on %s through %s, %.1f um from the leaf buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] $name [ord::dbu_to_microns $best_distance]]
}


# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/tre_engine.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement

# Setup at the slow corner, then hold at both
set repair_start [clock seconds]
if {$repair_setup_passes > 0} {
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $repair_setup_tns -max_passes $repair_setup_passes
}
puts "cts: setup repair took [expr {[clock seconds] - $repair_start}] s"
set repair_start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "cts: hold repair took [expr {[clock seconds] - $repair_start}] s"
detailed_placement -max_displacement {1500 300}
optimize_mirroring
estimate_parasitics -placement
global_connect

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_design_area

write_db build/tre_engine/5_cts.odb
write_verilog build/tre_engine/5_cts.v
write_sdc build/tre_engine/5_cts.sdc

check_placement -verbose
check_supplies 0
check_macros
