# Mutant 98 against the design on the ring crossing: the ring node, bridge, reset synchronizers
# and registers of tre_engine, whose other units are cut out and feed the registers as free inputs.
# Run from the root: yosys tests/prove_mutant98_request_sync.ys (mutant from tests/cases/make_mutant_cases.py).

# design
read_slang --top tre_engine --ignore-assertions --blackboxed-module tre_lane --blackboxed-module tre_merge --blackboxed-module tre_cmd --blackboxed-module tre_timebase tests/cases/fakeregfile_128x64_blackbox.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/tre_pkg.sv rtl/tre_ack_in.sv rtl/tre_calendar.sv rtl/tre_clock_gate.sv rtl/tre_cmd.sv rtl/tre_cwnd_increment.sv rtl/tre_due_set.sv rtl/tre_engine.sv rtl/tre_find_next.sv rtl/tre_flow_decode.sv rtl/tre_flow_flags.sv rtl/tre_grant.sv rtl/tre_lane.sv rtl/tre_lane_pop.sv rtl/tre_mem_128x64.sv rtl/tre_merge.sv rtl/tre_pacing.sv rtl/tre_regs.sv rtl/tre_reset_sync.sv rtl/tre_ring_bridge.sv rtl/tre_ring_node.sv rtl/tre_rtt_update.sv rtl/tre_state_banks.sv rtl/tre_sync.sv rtl/tre_timebase.sv rtl/tre_window_update.sv
hierarchy -top tre_engine
proc
delete t:tre_lane t:tre_merge t:tre_cmd t:tre_timebase
delete -port w:rel_valid
expose -input w:lane_events w:command_error w:rel_valid
expose w:rst w:cfg_*
opt_clean
rename tre_engine gold
design -stash gold

# mutant 98
read_slang --top tre_engine --ignore-assertions --blackboxed-module tre_lane --blackboxed-module tre_merge --blackboxed-module tre_cmd --blackboxed-module tre_timebase tests/cases/fakeregfile_128x64_blackbox.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/tre_pkg.sv rtl/tre_ack_in.sv rtl/tre_calendar.sv rtl/tre_clock_gate.sv rtl/tre_cmd.sv rtl/tre_cwnd_increment.sv rtl/tre_due_set.sv rtl/tre_engine.sv rtl/tre_find_next.sv rtl/tre_flow_decode.sv rtl/tre_flow_flags.sv rtl/tre_grant.sv rtl/tre_lane.sv rtl/tre_lane_pop.sv rtl/tre_mem_128x64.sv rtl/tre_merge.sv rtl/tre_pacing.sv rtl/tre_regs.sv rtl/tre_reset_sync.sv tests/cases/mutant98_tre_ring_bridge.sv rtl/tre_ring_node.sv rtl/tre_rtt_update.sv rtl/tre_state_banks.sv rtl/tre_sync.sv rtl/tre_timebase.sv rtl/tre_window_update.sv
hierarchy -top tre_engine
proc
delete t:tre_lane t:tre_merge t:tre_cmd t:tre_timebase
delete -port w:rel_valid
expose -input w:lane_events w:command_error w:rel_valid
expose w:rst w:cfg_*
opt_clean
rename tre_engine gate
design -copy-from gold -as gold gold

# miter on the global clock as an AIG, every flop starting at 0
read_verilog -sv -formal tests/cases/ring_crossing_miter.sv
hierarchy -top ring_crossing_miter
proc
flatten
clk2fflogic
setundef -undriven -zero
setundef -zero -init
delete t:$scopeinfo
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
! mkdir -p build/proofs
write_aiger -zinit build/proofs/mutant98.aig

# unbounded proof by property-directed reachability
! yosys-abc -c "read_aiger build/proofs/mutant98.aig; strash; scorr; pdr -v -T 1800" > build/proofs/mutant98.log 2>&1; grep -q "^Property proved" build/proofs/mutant98.log
