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

*Routed and filled layout of run R08 (frozen RTL): lane 0's state and
calendar macros on the south edge, lane 1's on the north edge.*

## Targets and results

The design is **not signed off**. Setup timing, clock slew, IR drop, the
RTL comparison and a few slew limits fail, and `signoff/pending` lists each
with its figure. Figures that include the register files rest on their
typical-only timing view and are estimates. Unless a row says otherwise, a
figure comes from the whole sign-off run on R08 (commit 9e34b44, frozen RTL
23f24e0, `signoff run signoff/tre_engine.toml -j 8 --record`).

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 37 ps | WNS >= 0 | -320.0 ps at func SS, 4,470 of 35,691 endpoints, TNS -410.7 ns; met at TT (+145.3 ps), FF and in shift | R08, 9e34b44 |
| Hold, every mode and corner, 8 ps | >= 0 | +2.7 ps worst, met at every corner in both modes, after 3,198 hold buffers | R08, 9e34b44 |
| Power, bench workload | reported | 112.96 mW (estimate) | R08, 9e34b44 |
| Clock slew at TT | <= 60 ps | 169.6 ps worst, 122 of 17,453 clock pins over | R08, 9e34b44 |
| Clock tree (own check, extracted) | skew <= 124 ps, insertion <= 450 ps, port registers within 62 ps of the mean | clk at SS: skew 66.5 ps, insertion 337.3 to 403.8 ps, port registers within 11.7 ps; at FF: skew 53.3 ps | R08, 9e34b44 |
| Slew and capacitance | Liberty limits | 12 scan-enable pins at 0.3236 ns against 0.32 ns at FF | R08, 9e34b44 |
| Vt | no SLVT at any stage | 0 SLVT at every stage | R08, 9e34b44 |
| Utilization | 54% at the floorplan, 1.5:1 outline | 53.9%, core 235.818 x 157.410 um (aspect 1.498); 60.8% routed, without 37.0% of fill and decap (own floorplan check) | R08, 9e34b44 |
| Layers | M1-M7 signal, M8-M9 power | signal routing on M2-M7 (M1 for pin access), mesh on M5 to M9; no overflow, 0 router violations, 933 mm | R08, 9e34b44 |
| Static IR drop | 3% per rail, 3 mW a macro | VDD 3.66%, VSS 5.21%, worst at lane 1's register files (estimate) | R08, 9e34b44 |
| DRC, LVS, equivalence, gate-level simulation | clean | pass | R08, 9e34b44 |
| RTL against the final netlist | proved equal | not shown: 3,733 RTL registers and 2,954 netlist registers unpaired | R08, 9e34b44 |
| Ack rate of the slower lane | >= 805.66 M/s | 805.67 M/s | R08 bench |
| Release rate while due flows wait | >= 805.66 M/s | 805.67 M/s | R08 bench |
| Ack-to-release latency, due flow | <= 16 cycles | 16 cycles | R08 bench |
| Macro area | >= 2,808 um2 | 2,809 um2 (ten macros) | R08 |
| Size | first estimate 45,000 to 55,000 cells; planned size corrected at RTL freeze to 150,000 | 145,176 cells in the synthesis report with the ten macros (145,166 by the sign-off count) | R08 |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | R08 |
| Mutants | 26 of 30, and 14 of 20 in control logic | passes | R08 |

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
metal-only ECOs (167.1 um2, about 1% of the standard-cell area), buffered
enables for cloned clock gates, hold repair to 15 ps, a synthesis script that
keeps register-array element names, an ECO stage between routing and
fill, and a metal-only ECO on the spare cells (`make eco-spare`). R12 took all of these through global routing; none has been through
detailed routing and sign-off yet.

Open, each listed in `signoff/pending` with its figure:
- Setup at the slow corner. R08 signed off at -320 ps and -411 ns. On R12's
  RTL, placement reads -212 ps and -5.6 ns on 211 endpoints (R11: -223 ps,
  -90.5 ns, 2,555), and global routing -267 ps and -43.2 ns. With the loop
  register copies that followed (R13), `make` places at -154.5 ps and -4.7 ns
  on 226 endpoints. The remaining
  groups are the calendar's dead-flag register behind the write-position
  compare, the slot choice and the command's flow decode ahead of the due
  set's search. Detailed routing
  waits for +60 ps at placement.
- Clock slew at TT (R08: 169.6 ps against 60). The tree stage now clones
  spread clock gates and buffers their enables; on R11's placement the worst
  clock pin reads 22.8 ps at TT before routing. Not yet read after routing.
- Static IR drop (R08: VDD 3.66%, VSS 5.21%). OpenROAD's solver on R11's tree
  database with the new grid reads VDD 2.13% and VSS 1.93% (estimates);
  sign-off's ir check needs a routed database.
- Scan-enable slew (R08: 12 pins at 0.3236 ns against 0.32 ns at FF). The
  scan-enable tree gives 71.0, 52.1 and 44.9 ps at SS, TT and FF on a
  placement of the current netlist, before routing.
- The RTL comparison. With element names kept, the synthesized netlist pairs
  every register and proves every output and macro input, but 2,443 of 18,154
  next states differ (the calendar's counts and insert registers and the due
  set's flags) and 338 are undecided. They have not been studied.
- The ECO stage has not run on a routed database. The spare ECO has run
  only on a global route, with detailed routing left out
  (`runs/spare-eco-global-route.rst`).
- Mutant survivors on R12's RTL: 3, 11, 13, 21, 99 and 106, within the bar.
  Mutant 2 of the earlier draw (the partial-ack window's saturation bit, now
  3) is proved unobservable by `yosys tests/prove_mutant2_window_max.ys` on
  `tre_lane`. 11 and 21 change the ring handshake only while the other side
  is held clear by the 60 ns minimum reset; the extended `test=resets`
  (each reset alone in every ring cycle of a write, then a write at the
  first ring edge after the release) does not catch them. 13, 99 and 106
  (the last is the same `open_hit[251]` mutant that the check once proved
  unobservable) have not been studied.
- Case B7 of the design review does not reproduce. `test=reopen` sweeps it
  and passes on the frozen RTL, because every grant of a flow whose old
  entry is dead goes to the due set. It fails on a copy of the due set
  without that rule.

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
