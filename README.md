# Fluorspar-TRE: the TCP replay engine `tre_engine`

`tre_engine` is the congestion-reactive flow scheduler of a WAN test appliance.
It takes live acknowledgments on two ack lanes, keeps NewReno and RTT state for
512 replayed flows, paces them onto a calendar per lane and releases one 96-bit
descriptor per cycle to the trace transmitter. The block is built flat on ASAP7
with LVT and RVT cells only (no SLVT) at 805.66 MHz, with ten
`fakeregfile_128x64` register files.

<img src="runs/img/layout.png" alt="Layout of tre_engine" width="480">

*Routed layout of R18, lane 0's macros on the south and lane 1's on the north. R19's is in its run record.*

## Targets and results

Release 1.0 rests on run R18, a clean checkout of commit fe93a65 built into an
empty build folder by one `make signoff`. It gave SIGNOFF PASS with 29 checks,
and so did the release run (`--release`) with nothing open. Figures that
include the register files rest on their typical-only timing view and are
estimates. The run record Design history from the RTL freeze to release 1.0
tells how the design got there.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 37 ps | WNS >= 0 | +13.2 ps at func SS (TNS 0), after the ECO stage; -11.8 ps on 39 endpoints before it | R18, fe93a65 |
| Hold, every mode and corner, 8 ps | >= 0, and 5 ps kept in the block | +8.2 ps worst (SS, on an ack input); +9.9 ps at FF | R18, fe93a65 |
| Clock tree (own check, extracted) | skew <= 124 ps, insertion <= 450 ps, port registers within 62 ps of the mean | clk at SS: skew 82.3 ps, insertion 305.4 to 387.8 ps, port registers within 17.8 ps; at FF: skew 60.8 ps, 169.0 to 229.8 ps | R18, fe93a65 |
| Clock slew at TT | <= 60 ps | 38.7 ps worst | R18, fe93a65 |
| Slew, capacitance, fanout | Liberty limits | met, the scan enable included (electrical check) | R18, fe93a65 |
| Static IR drop | 3% per rail, 3 mW a macro | 1.82% worst (VSS, 12.7 mV), bumps of a 50 um checkerboard as sources (estimate) | R18, fe93a65 |
| Power, bench workload | reported | 118.5 mW (estimate) | R18, fe93a65 |
| Vt | no SLVT at any stage | 0 SLVT in every stage's netlist; 90.7% of final instances LVT | R18, fe93a65 |
| Layers | M1-M7 signal, M8-M9 power | no global-route overflow, 0 router violations, 1,035.9 mm | R18, fe93a65 |
| DRC, LVS, equivalence, gate-level simulation, crossings, placement, grid | clean | pass | R18, fe93a65 |
| RTL against the final netlist | proved equal | pass; 157 of 59,811 compare points rest on random simulation | R18, fe93a65 |
| Size | first estimate 45,000 to 55,000 cells; planned size corrected at RTL freeze to 150,000 | 164,942 cells synthesized, 18,532 registers (frozen RTL: 145,176 cells) | R18 |
| Ack rate of the slower lane | >= 805.66 M/s | 805.67 M/s | R18 bench |
| Release rate while due flows wait | >= 805.66 M/s | 805.67 M/s | R18 bench |
| Ack-to-release latency, due flow | <= 16 cycles | 16 cycles | R18 bench |
| Macro area | >= 2,808 um2 | 2,809 um2 (ten macros) | R18 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.2% of branches | R18 |
| Mutants | 85% (26 of 30), and 70% (14 of 20) in control logic | 27 of 30, 19 of 20 | R18 |

## What is closed and what is open

Release 1.0 (R18) is closed: the specification, interface and reference
model, the RTL, the testbench with its coverage and mutant bars, every flow
stage from synthesis to GDS, sign-off with the project's own checks, and the
hand-off views with VIEWS PASS in all four models (run records R18 and Views
check).

Release 1.1 is in work as a new layout, R20 (run record R20: the layout of
release 1.1 with every mend). Its RTL carries the retransmit mark change of
design review row B6 and seven mends at the ports and registers: the entry to
RECOVERY or CWR after idle time, a slot width change with grants queued, the
ring node's view of the core reset, the lane 1 counters with `LANES` = 1, two
calendar assertions after a legal reset, a core reset that could complete a
ring access, and the age of the next send on an entry to RECOVERY or CWR with
no paced grant. Each has a test that fails before its mend (release notes,
Release 1.1). R20 runs `make gds` from synthesis into an empty build folder.
It is globally routed with no overflow (+6.7 ps of setup and +2.6 ps of hold
after repair), and its detailed route was running when this was written
(7,199 violations after three passes, against R19's 7,527). No sign-off run
has been made on it, so release 1.1 has no SIGNOFF PASS, and the table above
gives release 1.0's figures.
R19, the layout before it, lacks the last two mends (run record R19).

Open:
- R20's detailed route, timing ECO, Vt ECO and final stages, then the own
  checks, `make views` and `make check-views` on its final database, a whole
  `signoff run signoff/tre_engine.toml --record` (`runs/signoff.csv` is to be
  recorded again), `--release`, the clean-checkout `make signoff` and the
  tag `v1.1`.
- The crossings check needs a routed database, so CI's early sign-off does
  not run it.
- The models' clock to output lies up to 8.2 ps above the block's own at SS
  on R19, within the check's 10 ps, for a reason not found (run records
  Views check and R19).
- On release 1.1's RTL the mutants check catches 29 of 30 and 19 of 20 in
  control logic (run record R20). Mutant 3 is the one proved unobservable
  (run record Mutant survivors). Mutant 108, new to the draw, blocks the
  grant write of `gsize` for flow 251 of lane 0 in a cycle with an open of
  that flow. The command unit never opens a flow whose open flag is set, and
  a grant write needs that flag, so the two never meet. A SymbiYosys proof on
  a small model outside the repository showed this, and the sign-off's own
  proof did not decide it. No bench can catch it.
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
R19 and R20 carry the change in their RTL. Those files run at commit 4bb94b8,
where `make mark` and its targets drive them on R18's database. The spare-cell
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
