# The spare ECO's routed result: the spliced DEF read back, checked against the start's cells, timed
# on extracted parasitics and written as the ECO's database and netlist
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/checks.tcl
set spare_threads 4
set_thread_count $spare_threads

foreach name {TRE_SPARE_PATCH TRE_SPARE_START TRE_SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(TRE_SPARE_OUT)
set start_only [expr {[info exists ::env(TRE_SPARE_TIMING)] && $::env(TRE_SPARE_TIMING) eq "start"}]
set files [list $::env(TRE_SPARE_PATCH) $::env(TRE_SPARE_START)]
if {!$start_only} { lappend files $out/eco_spare.def $out/eco_spare_cells.txt }
foreach file $files {
  if {![file isfile $file]} { fail "$file not found" }
}

# Extraction orders each net's wires in the database (the RECT patches become segments), so the
# start's extracted timing is read in a session of its own (TRE_SPARE_TIMING=start) that writes no
# database, the ECO's patched DEF is written without an extraction, and its database ahead of one
proc spare_extracted {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file build/tech/platform/asap7/rcx_patterns.rules
  set spef $::env(TRE_SPARE_OUT)/eco_spare_[string map {" " _} $label].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [format "eco_spare %s, extracted: setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set channel [open $::env(TRE_SPARE_PATCH)]
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[lindex $words 0] ne "connect"} continue
    set pin [get_pins [string map {[ \\[ ] \\]} [lindex $words 1]]]
    puts [format "eco_spare %s, extracted: %s setup slack %.1f ps, hold slack %.1f ps" $label [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $channel
}
proc spare_constraints {} {
  source flow/read_libs.tcl
  source build/tech/platform/asap7/setRC.tcl
  set ::clock_tree_built 1
  read_constraints constraints/tre_engine.flow.sdc
  set_propagated_clock [all_clocks]
}
if {$start_only} {
  read_db $::env(TRE_SPARE_START)
  spare_constraints
  spare_extracted start
  exit 0
}

# The kit's LEFs and the spliced DEF. The flow's layer resistances are set again below, before the
# database is written: without them R18's final DEF read so extracted at +21.9 ps of setup WNS at
# SS against the database's +13.2, and with them at the database's +13.2 and +10.2 ps of hold, with
# the same count of RC segments. The start database is not reused for its technology: its masters
# keep the pin access of its own block, on which the router's DRC check stops (SIGSEGV in
# dbMPin::getPinAccess) once that block is replaced.
read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef build/tech/lef/fakeregfile_128x64.lef
read_def $out/eco_spare.def
set block [ord::get_db_block]

# The same cells, masters, places and orientations as the ECO's first stage left them: the start's for a
# metal-only ECO, with the new cells and the fill around them for an all-layer one
set before {}
set channel [open $out/eco_spare_cells.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 6} { fail "unparsed line in eco_spare_cells.txt: $line" }
  lassign $line name x y orient master status
  dict set before $name [list $x $y $orient $master]
}
close $channel
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
    if {$changed <= 10} { puts "eco_spare: cell $name added or changed" }
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  fail "$changed cells added or changed and [expr {[dict size $before] - [llength [$block getInsts]]}] removed since the ECO's placement"
}
puts "eco_spare: all [dict size $before] cells in their places with their masters from the ECO's placement"
check_placement -verbose
if {![design_is_routed]} { fail "nets left unrouted after the spare ECO" }
puts "eco_spare: every net routed"

# The flow's libraries, layer resistances and constraints; the database goes out with those
# resistances and ahead of the extraction, as the final stage writes its own
spare_constraints
write_db $out/eco_spare.odb
write_verilog $out/eco_spare.v

# Timing on extracted parasitics, the same way as the final stage
spare_extracted routed
