# Mutant 2 against the design on tre_lane, the smallest module that holds the window update and whose
# outputs are its only path to the ports. Run from the root: yosys tests/prove_mutant2_window_max.ys
# The mutated file is written by tests/cases/make_mutant_cases.py.

# design
read_slang --top tre_lane --ignore-assertions tests/cases/fakeregfile_128x64_blackbox.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/tre_pkg.sv rtl/tre_ack_in.sv rtl/tre_calendar.sv rtl/tre_clock_gate.sv rtl/tre_cmd.sv rtl/tre_cwnd_increment.sv rtl/tre_due_set.sv rtl/tre_engine.sv rtl/tre_find_next.sv rtl/tre_flow_decode.sv rtl/tre_flow_flags.sv rtl/tre_grant.sv rtl/tre_lane.sv rtl/tre_lane_pop.sv rtl/tre_mem_128x64.sv rtl/tre_merge.sv rtl/tre_pacing.sv rtl/tre_regs.sv rtl/tre_reset_sync.sv rtl/tre_ring_bridge.sv rtl/tre_ring_node.sv rtl/tre_rtt_update.sv rtl/tre_state_banks.sv rtl/tre_sync.sv rtl/tre_timebase.sv rtl/tre_window_update.sv 
hierarchy -top tre_lane
proc; flatten; memory; async2sync; opt_clean
rename tre_lane gold
design -stash gold

# mutant
read_slang --top tre_lane --ignore-assertions tests/cases/fakeregfile_128x64_blackbox.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/tre_pkg.sv rtl/tre_ack_in.sv rtl/tre_calendar.sv rtl/tre_clock_gate.sv rtl/tre_cmd.sv rtl/tre_cwnd_increment.sv rtl/tre_due_set.sv rtl/tre_engine.sv rtl/tre_find_next.sv rtl/tre_flow_decode.sv rtl/tre_flow_flags.sv rtl/tre_grant.sv rtl/tre_lane.sv rtl/tre_lane_pop.sv rtl/tre_mem_128x64.sv rtl/tre_merge.sv rtl/tre_pacing.sv rtl/tre_regs.sv rtl/tre_reset_sync.sv rtl/tre_ring_bridge.sv rtl/tre_ring_node.sv rtl/tre_rtt_update.sv rtl/tre_state_banks.sv rtl/tre_sync.sv rtl/tre_timebase.sv tests/cases/mutant2_tre_window_update.sv
hierarchy -top tre_lane
proc; flatten; memory; async2sync; opt_clean
rename tre_lane gate
design -copy-from gold -as gold gold

# equivalence by induction; an unproved point fails
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
