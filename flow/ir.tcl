# Static IR drop of VDD and VSS with OpenROAD's solver, fed at the bump points of the sign-off sources
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

set database $env(TRE_IR_DB)
set out $env(TRE_IR_OUT)
set sources_file [expr {[info exists env(TRE_IR_SOURCES)] ? $env(TRE_IR_SOURCES) : "signoff/power_sources.toml"}]
file mkdir $out

read_db $database
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_TT_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty build/tech/lib/fakeregfile_128x64.lib
read_constraints constraints/tre_engine.func.sdc

# Layer resistance
# The kit's extraction values for M1 to M7 and the vias. M8 and M9 have none in the platform, and
# the solver stops without them (PSM-0021), so they get the 0.4 ohm a square that sign-off uses.
source build/tech/platform/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

# Activity
# Without the bench's switching activity on this database, one global activity is fitted so that
# everything but the register files draws the logic power asked for (default the whole R08
# sign-off figure, 112.96 mW at TT), and each register file is then set to the specification's 3 mW.
set logic_mw [expr {[info exists env(TRE_IR_LOGIC_MW)] ? $env(TRE_IR_LOGIC_MW) : 112.96}]
set logic_target [expr {$logic_mw * 1e-3}]
set macro_power 3e-3
proc logic_power {activity} {
  set_power_activity -global -activity $activity -duty 0.5
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $power 3] - [lindex $power 19]}]
}
set low [logic_power 0.1]
set high [logic_power 0.4]
set activity [expr {0.1 + 0.3 * ($logic_target - $low) / ($high - $low)}]
set logic [logic_power $activity]
puts [format "ir: global activity %.4f gives %.2f mW of logic power (asked %.2f mW)" \
  $activity [expr {$logic * 1e3}] [expr {$logic_target * 1e3}]]

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  incr macros
}
puts [format "ir: %d register files at %.1f mW, %.2f mW in all" $macros [expr {$macro_power * 1e3}] \
  [expr {($logic + $macros * $macro_power) * 1e3}]]

# Sources
# One solver source for each feed point, on the net's top layer
set text [read [open $sources_file]]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} voltage {0.7 0.0} {
  if {![regexp -line "^sources\\.$net = (.*)\$" $text -> points]} { fail "$sources_file has no sources of $net" }
  set file [open $out/$net.vsrc w]
  set count 0
  foreach {point layer x y} [regexp -all -inline {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $points] {
    puts $file "$x,$y,0.1,$voltage"
    incr count
  }
  close $file
  puts "ir: $net fed at $count points"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt
}
