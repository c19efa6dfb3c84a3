# Abstract, netlists and parasitics of the hand-off, from one database of the flow
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set_thread_count 4

set build [expr {[info exists ::env(TRE_BUILD)] ? $::env(TRE_BUILD) : "build/tre_engine"}]
set source $::env(TRE_VIEWS_SOURCE)
set views $::env(TRE_VIEWS)
file mkdir $views
read_db $build/$source.odb
set block [ord::get_db_block]

# The GDS is streamed from a DEF beside the database. The final stage and the spare ECO write their
# own, and the ECO's is the one its database was read from, so it is never written over.
if {$source ni {final eco_spare}} {
  write_def $build/$source.def
}

# Abstract
# The occupied-layer abstract obstructs every layer over the whole die, pins included. M1 to M7 are
# cut back to the core, so that the chip reaches the signal pins in the margin between core and die
# edge, and M8 and M9 stay whole for the supply mesh.
write_abstract_lef -bloat_occupied_layers $views/tre_engine.lef.raw
set core [$block getCoreArea]
set core_rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  ord::dbu_to_microns $value
}]]
set signal_obstructions {M1 M2 M3 M4 M5 M6 M7}
set input [open $views/tre_engine.lef.raw]
set lines [split [read $input] "\n"]
close $input
set output [open $views/tre_engine.lef w]
set in_obs 0
set layer ""
set cut {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    puts $output $line
    if {$layer in $signal_obstructions} {
      puts $output "     RECT  $core_rect ;"
      lappend cut $layer
    }
    continue
  }
  if {$in_obs && $layer in $signal_obstructions && [regexp {^\s*RECT\s} $line]} continue
  puts $output $line
}
close $output
file delete $views/tre_engine.lef.raw
if {[lsort $cut] ne $signal_obstructions} { fail "abstract: obstructions found on [lsort $cut], wanted $signal_obstructions" }
puts "views: abstract with M1 to M7 obstructed over the core ($core_rect)"

# Parasitics
# A routed database is extracted with the flow's one rule set, which serves every corner. An unrouted
# one gets the placement estimate, written under its own name so that it is never taken for extraction.
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
  write_spef $views/tre_engine.spef
  puts "views: parasitics extracted from the routed $source"
} else {
  define_corners estimate
  foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_SS_nldm_*.lib]] { read_liberty $lib }
  read_liberty build/tech/lib/fakeregfile_128x64.lib
  source build/tech/platform/asap7/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $views/tre_engine.estimate.spef
  puts "views: $source is not routed, parasitics are the placement estimate"
}

# Netlist with the physical cells
write_verilog -include_pwr_gnd $views/tre_engine_physical.v

# Netlist without them
# Taps, fill and decaps are the kit's welltap and spacer classes. The spares are the placement
# stage's named groups, and their tie nets go with them. An ECO database takes the main flow's list:
# an ECO that adds new cells keeps every spare, and one that wires a spare in fails the net check below.
set spare_file build/tre_engine/spare_cells.txt
if {![file exists $spare_file]} { fail "$spare_file not found" }
set spare_names [lmap line [lrange [split [string trim [read [set handle [open $spare_file]]]] "\n"] 1 end] {
  lindex [split $line "\t"] 0
}]
close $handle
set removed [dict create welltap 0 spacer 0 spare 0]
set spare_nets {}
set spare_insts {}
foreach name $spare_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "spare cell $name is not in $source" }
  lappend spare_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set spare_nets [$net getName] $net }
  }
}
dict for {name net} $spare_nets { $net setDoNotTouch 0 }
foreach inst $spare_insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  dict incr removed spare
}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_WELLTAP { odb::dbInst_destroy $inst; dict incr removed welltap }
    CORE_SPACER { odb::dbInst_destroy $inst; dict incr removed spacer }
  }
}
dict for {name net} $spare_nets {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { fail "spare net $name reaches other cells" }
  odb::dbNet_destroy $net
}
write_verilog $views/tre_engine.v
puts "views: logical netlist without [dict get $removed welltap] taps, [dict get $removed spacer] fill and decap cells,\
  [dict get $removed spare] spare cells and [dict size $spare_nets] spare tie nets"
