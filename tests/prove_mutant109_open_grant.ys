# Mutant 109 against the design on the command unit and lane 0's flow flags (tests/cases/flags_commands.sv).
# Run from the root: yosys tests/prove_mutant109_open_grant.ys (mutant from tests/cases/make_mutant_cases.py).

# design
read_slang --top flags_commands --ignore-assertions --no-implicit-memories rtl/tre_pkg.sv rtl/tre_cmd.sv rtl/tre_flow_decode.sv rtl/tre_flow_flags.sv tests/cases/flags_commands.sv
hierarchy -top flags_commands
proc; flatten; async2sync; opt_clean
rename flags_commands gold
design -stash gold

# mutant
read_slang --top flags_commands --ignore-assertions --no-implicit-memories rtl/tre_pkg.sv rtl/tre_cmd.sv rtl/tre_flow_decode.sv tests/cases/mutant109_tre_flow_flags.sv tests/cases/flags_commands.sv
hierarchy -top flags_commands
proc; flatten; async2sync; opt_clean
rename flags_commands gate
design -copy-from gold -as gold gold

# miter as an AIG, every flop starting at 0
miter -equiv -flatten gold gate miter
hierarchy -top miter
setundef -undriven -zero
setundef -zero -init
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero
opt_clean
! mkdir -p build/proofs
write_aiger -zinit build/proofs/mutant109.aig

# unbounded proof by property-directed reachability
! yosys-abc -c "read_aiger build/proofs/mutant109.aig; strash; scorr; pdr -v -T 900" > build/proofs/mutant109.log 2>&1; grep -q "^Property proved" build/proofs/mutant109.log
