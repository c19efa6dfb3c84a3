# Port timing of a chip-level wrapper that holds the block by its abstract and timing model only
source flow/checks.tcl

set views $::env(TRE_VIEWS)
set work $::env(TRE_VIEWS_WORK)
set mode $::env(TRE_VIEWS_MODE)
set corner $::env(TRE_VIEWS_CORNER)
set report $::env(TRE_VIEWS_REPORT)
set model $views/tre_engine_${mode}_[string tolower $corner].lib

read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/tre_engine.lef
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*VT_${corner}_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty build/tech/lib/fakeregfile_128x64.lib
if {![file exists $model]} { fail "$model not found" }
read_liberty $model
read_verilog tests/cases/tre_engine_chip.v
link_design tre_engine_chip

# Every model pin must come from the abstract, and every signal pin of the abstract must be in the model
set engine [[ord::get_db_block] findInst engine]
if {$engine eq "NULL"} { fail "the wrapper has no engine instance" }
set cell tre_engine_${mode}_[string tolower $corner]/tre_engine
set lef_pins {}
set signal_pins 0
foreach mterm [[$engine getMaster] getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {![llength [get_lib_pins -quiet $cell/$name]]} { fail "abstract pin $name is not in the model" }
}
set model_pins [lmap pin [get_lib_pins $cell/*] {get_name $pin}]
foreach pin $model_pins {
  if {$pin ni $lef_pins && [lsearch -glob $lef_pins "$pin\\\[*"] < 0} { fail "model pin $pin is not in the abstract" }
}
puts "check_views_chip: $signal_pins signal pins of the abstract, all in the model"

# The block's signed-off budgets, drivers and loads are the chip's environment. There is no clock
# tree in the wrapper, so the budgets count from the block's clock pin here, and the check moves
# them to the block's reference register. The chip's own tree delivers the clocks, so the drivers
# of the signed-off SDC go on every input but the clock ports.
set ::clock_tree_built 0
read_constraints $work/model.$mode.sdc
set drivers [read [set handle [open $work/model.$mode.drivers.sdc]]]
close $handle
eval [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $drivers]
set_propagated_clock [all_clocks]

# The model's arcs already carry the block's own derates
set_timing_derate -early 1.0 -cell_delay [get_cells engine]
set_timing_derate -late 1.0 -cell_delay [get_cells engine]

set out [open $report w]
puts $out "# chip $mode $corner [file tail $model]"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  set row [list $name [get_property $port direction]]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend row [expr {$slack eq "INF" || abs($slack) > 1e29 ? "-" : [format %.3f $slack]}]
  }
  puts $out "port [join $row]"
}
close $out
puts "check_views_chip: wrapper timing at $corner in $mode written to $report"
