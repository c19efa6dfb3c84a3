# Fluorspar-TRE: the TCP replay engine `tre_engine`

`tre_engine` is the congestion-reactive flow scheduler of a WAN test appliance.
It takes live acknowledgments on two ack lanes, keeps NewReno and RTT state for
512 replayed flows, paces them onto a calendar per lane and releases one 96-bit
descriptor per cycle to the trace transmitter. The block is built flat on ASAP7
with LVT and RVT cells only (no SLVT) at 805.66 MHz, with ten
`fakeregfile_128x64` register files.

<img src="runs/img/r20-layout.png" alt="Layout of tre_engine" width="480">

*Routed layout of R20, release 1.1, lane 0's register files on the south and lane 1's on the north.*

## Targets and results

Release 1.1 rests on run R20, built by `make gds` from synthesis into an
empty build folder on the RTL of commit 1357c22 and the flow of 888506e and
9163ffb. On its final database the own checks and the hand-off views pass,
and `signoff run signoff/tre_engine.toml --record` gave SIGNOFF PASS with 28
checks, and the release run (`--release`) gave SIGNOFF PASS with nothing
open (run record R20: the layout of release 1.1 with every mend). Figures
that include the register files rest on their typical-only timing view and
are estimates. The release notes give what changed from release 1.0, and the
run record Design history from the RTL freeze to release 1.0 tells how the
design got there.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 37 ps | WNS >= 0 | +3.1 ps at func SS (TNS 0), after the ECO stage; -16.1 ps on 48 endpoints before it | R20 sign-off |
| Hold, every mode and corner, 8 ps | >= 0, and 5 ps kept in the block | +10.2 ps worst (FF, on a scan path); +13.9 ps at SS | R20 sign-off |
| Clock tree (own check, extracted) | skew <= 124 ps, insertion <= 450 ps, port registers within 62 ps of the mean | clk at SS: skew 56.5 ps, insertion 328.6 to 385.1 ps, port registers within 17.9 ps; at FF: skew 39.2 ps, 183.8 to 222.9 ps | R20 own checks |
| Clock slew at TT | <= 60 ps | 32.2 ps worst | R20 sign-off |
| Slew, capacitance, fanout | Liberty limits | met, the scan enable included (electrical check) | R20 sign-off |
| Static IR drop | 3% per rail, 3 mW a macro | 1.82% worst (VSS, 12.7 mV), bumps of a 50 um checkerboard as sources (estimate) | R20 sign-off |
| Power, bench workload | reported | 118.8 mW (estimate) | R20 sign-off |
| Vt | no SLVT at any stage | 0 SLVT in every stage's netlist; 90.7% of final instances LVT | R20 own checks, views |
| Layers | M1-M7 signal, M8-M9 power | no global-route overflow, 0 router violations, 1,040.4 mm | R20 |
| DRC, LVS, equivalence, gate-level simulation, crossings, placement, grid | clean | pass | R20 sign-off |
| RTL against the final netlist | proved equal | pass; 153 of 59,868 compare points rest on random simulation | R20 sign-off |
| Size | first estimate 45,000 to 55,000 cells; planned size corrected at RTL freeze to 150,000 | 165,823 cells synthesized, 18,545 registers (frozen RTL: 145,176 cells) | R20 |
| Ack rate of the slower lane | >= 805.66 M/s | 805.67 M/s | R20 bench |
| Release rate while due flows wait | >= 805.66 M/s | 805.67 M/s | R20 bench |
| Ack-to-release latency, due flow | <= 16 cycles | 16 cycles | R20 bench |
| Macro area | >= 2,808 um2 | 2,809 um2 (ten macros) | R20 |
| Coverage | 90% of lines and branches | 99.805% of lines, 99.255% of branches | R20 sign-off |
| Mutants | 85% (26 of 30), and 70% (14 of 20) in control logic | 29 of 30, 20 of 20 with one more proved equivalent | R20 sign-off |

## What is closed and what is open

Release 1.1 (R20) carries the retransmit mark change of design review row B6
and seven mends at the ports and registers: the entry to RECOVERY or CWR
after idle time, a slot width change with grants queued, the ring node's
view of the core reset, the lane 1 counters with `LANES` = 1, two calendar
assertions after a legal reset, a core reset that could complete a ring
access, and the age of the next send on an entry to RECOVERY or CWR with no
paced grant. Each has a test that fails before its mend (release notes,
Release 1.1). Release 1.0 (R18, commit fe93a65) is closed.

`signoff/pending` is empty. Open, with the known weaknesses (release notes,
Release 1.1, Known weaknesses and open items):
- Setup closes by +3.1 ps at func SS, and only after the timing ECO stage.
- The clean-checkout `make signoff` was not run for release 1.1; R20's
  stages ran in two parts, the second from the build folder of the first.
- The crossings check needs a routed database, so CI's early sign-off does
  not run it.
- The models' clock to output lies up to 7.8 ps above the block's own at SS
  on R20, within the check's 10 ps, for a reason not found (run records
  Views check and R20).
- Mutant 3 survives and is proved unobservable (run record Mutant
  survivors). Mutant 108 changes the grant write of `gsize` only in a cycle
  with an open of the same flow, which the command unit never makes; the
  sign-off run on R20 proved it equivalent.
- The reference model clears the stale bit on an entry to RECOVERY or CWR
  from OPEN, where the RTL keeps it and the interface says nothing of it. The
  next grant's slot can differ only if the flow was stale at the entry and
  its slot then falls 2048 or more slots behind while the age stays below 2.
  No test reaches this.
- The detailed router needs about 47 GB for this block, at the size of the
  machine (integration notes, Router memory).
- The bench `ring_reset_split` runs `clk` at 1.242 ns, since its time
  precision of 1 ps rounds the half period. The bench `ring_reset_delay`
  keeps 1.2412 ns with a precision of 100 fs.

The retransmit mark ECO on R18 (`eco/retransmit_mark.*`,
`signoff/tre_engine_retransmit_mark.toml`, `flow/eco_cells.tcl`,
`flow/eco_scratch_route.sh`, `flow/eco_route_parts.py`) is no longer built:
R20 carries the change in its RTL. Those files run at commit 4bb94b8, where
`make mark` and its targets drive them on R18's database. The spare-cell
metal ECO (`make eco-spare`) stays in the build and CI as the means of a
metal-only change on the released layout.

## Building and testing

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. No other package is used. The test command, which CI runs:

    make ci

It runs the reference model's self-test, `signoff run signoff/tre_engine.toml
--only lock,design,bench,coverage,mutants`, the project's own RTL benches
(`make test-rtl`), the flow through global placement and scan stitching, a
trace of every scan chain, the early sign-off on the placed database, and the
tests that show the own checks failing on bad inputs.

`make gds` runs every stage from synthesis to GDS into `build/`. `make signoff`
builds the same from a clean checkout, then runs the own checks
(`flow/own_checks.py`) and `signoff run signoff/tre_engine.toml`. It takes
hours, so it runs outside CI. `make views` writes the hand-off views into
`build/tre_engine/views`, and `make check-views` reads them back (Integration
notes, section Hand-off views).

Folders: `rtl/`, `tb/` (testbench), `model/` (reference model), `constraints/`,
`flow/`, `signoff/`, `doc/`, `runs/` (run records), `tests/` (the own RTL
benches and the tests of the own checks) and `eco/` (ECO patches).
