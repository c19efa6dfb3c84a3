# Fluorspar-TRE: the TCP replay engine `tre_engine`

`tre_engine` is the congestion-reactive flow scheduler of a WAN test appliance.
It takes live acknowledgments on two ack lanes, keeps NewReno and RTT state
for 512 replayed flows, paces each flow's window room into grants of one to
four segments, schedules them on a calendar per lane and releases one 96-bit
descriptor per cycle to the trace transmitter. Configuration and counters sit
on a register ring on its own 100 MHz clock. The block is built flat on ASAP7
with LVT and RVT cells only (no SLVT) at 805.66 MHz, with ten
`fakeregfile_128x64` register files.

![Layout of tre_engine](runs/img/layout.png)

*Routed and filled layout of run R16: lane 0's state and calendar macros on
the south edge, lane 1's on the north edge.*

## Targets and results

The design is **not signed off**. In the whole sign-off run on R16 (make at
538d94f with the ECO stage's log fix of 05c03c4, RTL of 80fb079, `signoff
run signoff/tre_engine.toml -j 8 --record`), every check passes except the
RTL comparison, which is open in `signoff/pending`. The run's verdict was
SIGNOFF FAIL, because the slack row of R15 still stood in `signoff/pending`
with nothing failing under it; that row is now removed, so the same results
give SIGNOFF OPEN. Figures that include the register files rest on their
typical-only timing view and are estimates. Rows marked R08 are from the
frozen RTL's run (commit 9e34b44) where R16 has no figure of its own.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 37 ps | WNS >= 0 | +12.0 ps at func SS (TNS 0), after the ECO stage; -20.1 ps on 41 endpoints before it | R16, 05c03c4 |
| Hold, every mode and corner, 8 ps | >= 0, and 5 ps kept in the block | +6.3 ps worst (FF, into a register file, estimate) | R16, 05c03c4 |
| Clock tree (own check, extracted) | skew <= 124 ps, insertion <= 450 ps, port registers within 62 ps of the mean | clk at SS: skew 71.3 ps, insertion 313.4 to 384.7 ps, port registers within 20.8 ps; at FF: skew 45.9 ps, 176.0 to 221.9 ps | R16, 05c03c4 |
| Clock slew at TT | <= 60 ps | 38.6 ps worst | R16, 05c03c4 |
| Slew, capacitance, fanout | Liberty limits | met, the scan enable included (electrical check) | R16, 05c03c4 |
| Static IR drop | 3% per rail, 3 mW a macro | 1.84% worst (12.9 mV), bumps of a 50 um checkerboard as sources (estimate) | R16, 05c03c4 |
| Power, bench workload | reported | 117.2 mW (estimate) | R16, 05c03c4 |
| Vt | no SLVT at any stage | 0 SLVT in every stage's netlist; 90.9% of final instances LVT | R16, 05c03c4 |
| Layers | M1-M7 signal, M8-M9 power | no global-route overflow, 0 router violations, 1,030.4 mm | R16, 05c03c4 |
| DRC, LVS, equivalence, gate-level simulation, crossings, placement, grid | clean | pass | R16, 05c03c4 |
| RTL against the final netlist | proved equal | not shown: 7,504 of 16,954 next states, 282 macro inputs and 2 outputs | R16, 05c03c4 |
| Size | first estimate 45,000 to 55,000 cells; planned size corrected at RTL freeze to 150,000 | 162,912 cells synthesized (frozen RTL: 145,176) | R16 |
| Ack rate of the slower lane | >= 805.66 M/s | 805.67 M/s | R16 bench |
| Release rate while due flows wait | >= 805.66 M/s | 805.67 M/s | R16 bench |
| Ack-to-release latency, due flow | <= 16 cycles | 16 cycles | R16 bench |
| Macro area | >= 2,808 um2 | 2,809 um2 (ten macros) | R08 |
| Coverage | 90% of lines and branches | passes | R16 |
| Mutants | 27 of 30, and 19 of 20 in control logic | passes | R16 |

## RTL freeze

The RTL was frozen at commit 23f24e0 (run R07). From there on an RTL change
needs a reason from a report, a review finding or a failing test, written in
its commit message. The frozen RTL synthesizes to 145,176 cells and
19,957.7 um2, of which 2,809.0 um2 are the ten macros. At 54% utilization and
a 1.5:1 outline this gives a core of 235.818 x 157.410 um and a die of
240.138 x 161.730 um (2.16 um from core to die edge). The floorplan stage
holds this outline for every later netlist and reports its utilization
against the 54% of the freeze.

Since the freeze, these RTL changes have gone in, each for a setup group of
R08's or R11's reports:

| Change | Reason | Evidence |
|---|---|---|
| Pacing next-send loop without the rounding add and second shift | R08 `pacing.next_send` -225 ps | Yosys induction proof against the frozen unit |
| Calendar slot counts raised from the registered slot choice, with the written slot forwarded | R11 counts and write position, -117 and -164 ps | bench assertions every cycle; bounded miter from reset to depth 3 |
| Due-set pick and the calendar's drain head and dead flag as registers loaded from next-state values | R08 head -320 ps, flags -200 ps, due set -214 ps | bench assertions every cycle; Yosys proofs of the due set and the calendar's pop side against the frozen units |
| Window-loop increment folded into its sum, AND-OR selects in pacing and the cycle-4 flight pick, grant events from the stage-6 registers | R11 window loop -153 ps, flight -88 ps | Yosys proofs of the pacing, increment and lane units |
| Calendar head candidates without the write-place compare; the insert search on its own copy of the choice; one-hot choice registers from the searches | R13 calendar write choice into the head's dead flag -154.5 ps, choice registers -86.0 ps | bench assertions every cycle, each seen failing on a broken copy (R15) |

On these changes (run R12, `runs/r12-registered-picks.rst`) synthesis gives
148,860 cells and 20,388.3 um2, 2.5% more cells than the frozen RTL, and
design, bench, coverage and mutants pass.

A third change gives the most heavily loaded registers of the lane loops
copies of their own, for the R12 groups from the slot width copy into the
pacing (-46.8 ps), the window loop (-40.2 ps) and the flag read index into
the cycle-4 flight (-26.1 ps). The pacing takes three more copies of the slot
width, the grant and the pacing read a copy of the stage-5 window, and the
pending and grant size reads each take a copy of the flow index. Each copy
differs from its original only where the value is unused, which keeps
synthesis from merging them, and an assertion checks the copy in every
cycle. The netlist has 150,170 cells (148,860 before). Placed from commit
2265848 with placement parasitics at SS, these groups come to -15.1, -7.7
(-13.9 at the window copy) and -12.5 ps, and the design to WNS -122.0 ps,
TNS -3.8 ns and 170 failing endpoints, against R12's -212.2 ps, -5.6 ns and
211. The worst groups left are the calendar write and due set paths.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL at full
size, the testbench with its coverage and mutant bars met, the technology
set-up without SLVT views, constraints for both modes, and every flow stage
from synthesis to GDS (run R08). The whole sign-off has been run on R08's
routed design: size, design, bench, coverage, mutants, structure, placement,
grid, crossings, macros, gate-level simulation, power, corners, DRC, LVS,
equivalence, parasitics, routing, sdc, constrained, exceptions and goals pass
there, and its figures are in `runs/signoff.csv`. The project's own checks
(Vt report, scan shift simulation through all eight chains, reset simulation,
clock tree check, floorplan check) pass on R08 and are shown failing on bad
inputs (`tests/test_flow_checks.py`).

Since R08 the flow has gained a power grid designed from the chip's bump
array, a buffer tree for `scan_en`, 1,860 tied-off spare cells for
metal-only ECOs, buffered enables for cloned clock gates, hold repair to
15 ps at the tree and global route, a synthesis script that keeps register-array element names, LVT-only
mapping with ABC's area script, setup repair with margins at placement, after
the tree and after global routing, an ECO stage between routing and fill, a
metal-only ECO on the spare cells (`make eco-spare`) and the hand-off views
(`make views`). R15 (`runs/r15-lvt-mapping-and-calendar-head.rst`) took the
main line to GDS and through the whole sign-off: placement +70.1 ps, global
route +7.4 ps, extracted -20.1 ps. R16 (`runs/r16-eco-stage.rst`) added the
ECO stage on the routed database: 43 cells added and 25 resized, 344 nets
rerouted, setup +12.0 ps and hold +6.3 ps extracted, and every sign-off check
but the RTL comparison passes.

Open, each listed in `signoff/pending` with its figure where sign-off fails:
- The RTL comparison on the routed netlist (R16, as R15): 1,938 RTL and
  1,157 netlist registers unpaired, 7,504 of 16,954 next states not shown
  equal. Most unpaired registers read one that synthesis merged into an
  equal copy under another name (`runs/rtl-pairing.rst`); small cases of
  each construct pass the check, so the cause at full size is open. 19 flops
  of one-bit arrays were misnamed, which the synthesis script now fixes; that
  netlist has been synthesized (same 162,912 cells) but not yet taken
  through the flow. Equivalence of the routed netlist with the synthesized
  one and the bench on the routed netlist both pass.
- Synthesis merges registers with equal next states across the two lanes and
  undoes some of the RTL's register copies for timing: lane 0's calendar and
  pacing read lane 1's time pipeline, and lane 0's `stage_flow[11]` also
  stands for `sch_flow` and `banks.rtt_held_flow`. Its effect on timing has
  not been measured.
- The ECO stage ran in R16 with a script that copied a stopped routing
  attempt's error lines into its output, so the stage tool marked it failed
  although its database was complete; final and GDS were run on that
  database with `make -o eco gds`. The corrected stage (05c03c4) has not run.
- The views check passes on R16's final database (run record Views check
  on R16). Its 37 mismatches came from the check's own misreading of the
  capture clock, and the models were right. The shift model has no arcs for
  `scan_in[3]` and `scan_out[3]`, whose registers sit behind clock gates
  that OpenSTA does not pass in shift mode. The spare ECO has run only on a
  global route.
- Release 1.0 has not started: it needs every check to pass, the RTL
  comparison included, and a `make signoff` from a clean checkout.
- Mutant survivors 3, 12, 21 and 109 in R16's sign-off run, and 98 in an
  earlier draw of the mutants check (`runs/mutant-survivors.rst`). 3, 98 and 109 are proved unobservable by
  the proofs in `tests/`. 12 and 21 differ at the ports only in what the
  interface leaves open (an access cut by a ring reset is made, a response
  leaves two ring cycles early), so no legal bench case catches them.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, `signoff run signoff/tre_engine.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
and scan stitching, a trace of every scan chain, the early sign-off on the
placed database, and the tests that show the project's own checks failing on
bad inputs. The stages rerun only when their inputs' content changes, so a
second run reuses the build folder.

`make gds` carries the flow through synthesis, floorplan, power grid, scan
swap, global placement, chain stitching, detailed placement with the scan
enable tree and the spare cells, the clock trees, global and detailed
routing, the ECO, fill and the GDS. `make signoff` builds the same
from a clean checkout and then runs the project's own checks
(`flow/own_checks.py`: the Vt report on every stage's netlist, a scan shift
simulation through every chain, a four-state reset simulation in Icarus, the
clock tree figures at both corners and the floorplan check) and
`signoff run signoff/tre_engine.toml`. It takes several hours, so it runs
outside CI. Every result is rebuilt from committed files into `build/`.

`make views` writes the hand-off views from the final database into
`build/tre_engine/views` (GDS, abstract LEF, Liberty models at SS, TT and FF
in `func` and at SS in `shift`, both netlists, SPEF, the mode SDCs and the Vt
report), and `make check-views` reads them back against the netlist, the
layout and the block's own timing. The integration notes list each file.

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. No other package is used.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the register file, clock gate and synchronizers |
| `tb/` | The testbench and simulation models of the macro and the clock gate |
| `model/` | The Python reference model; it generates the vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own SDC |
| `flow/` | Technology set-up, synthesis settings, the Tcl stages and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's locked limits, the bump feed points and the open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The run table and the records of the runs that decided something |
| `tests/` | Tests of the project's own checks, and their inputs |
| `eco/` | Changes after release: gates for the spare ECO and the same change as an RTL patch |
