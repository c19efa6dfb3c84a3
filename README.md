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

The design is **not signed off**. Setup timing is not met, and the list of
open items below says what else fails. Figures that include the register
files rest on their typical-only timing view and are estimates.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 37 ps | WNS >= 0 | -320 ps, TNS -411 ns from extracted parasitics (flow's own report); -178 ps after placement repair | R08, 9e34b44 |
| Hold, SS and FF, 8 ps | >= 0 | +2.7 ps from extracted parasitics, after 3,198 hold buffers (flow's own report) | R08, 9e34b44 |
| Clock tree (own check, extracted) | skew <= 124 ps, insertion <= 450 ps, port registers within 62 ps of the mean | clk at SS: skew 66.5 ps, insertion 337.3 to 403.8 ps, port registers within 11.7 ps; at FF: skew 53.3 ps | R08, 9e34b44 |
| Vt | no SLVT at any stage | 0 SLVT after synthesis and placement (R07, 154,249 instances); also after the tree (R06) | R07, R06 |
| Utilization | 54% at the floorplan, 1.5:1 outline | 53.9%, core 235.818 x 157.410 um (aspect 1.498); 59.4% after placement, 61% routed | R08, 9e34b44 |
| Layers | M1-M7 signal, M8-M9 power | signal routing on M2-M7 (M1 for pin access), mesh on M5 to M9; no overflow, 0 router violations, 933 mm | R08, 9e34b44 |
| Static IR drop | 3% per rail, 3 mW a macro | not analysed: no routed database | |
| Ack rate of the slower lane | >= 805.66 M/s | 805.67 M/s | bench, 466dc78 |
| Release rate while due flows wait | >= 805.66 M/s | 805.67 M/s | bench, 466dc78 |
| Ack-to-release latency, due flow | <= 16 cycles | 16 cycles | bench, 466dc78 |
| Macro area | >= 2,808 um2 | 2,809 um2 (ten macros) | R07 |
| Size | at most 150,000 synthesized cells | 145,176 cells, 154,249 placed instances | R07 |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | signoff coverage, 466dc78 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | signoff mutants, 466dc78 |

## RTL freeze

The RTL is frozen at commit 23f24e0 (run R07). From there on an RTL change
needs a reason from a report, a review finding or a failing test, written in
its commit message. The frozen RTL synthesizes to 145,176 cells and
19,957.7 um2, of which 2,809.0 um2 are the ten macros. At 54% utilization and
a 1.5:1 outline this gives a core of 235.818 x 157.410 um and a die of
240.138 x 161.730 um (2.16 um from core to die edge). The floorplan stage
still computes the outline from the synthesized area, so it gives exactly
this outline only for the frozen synthesis settings. Holding it fixed is open.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL at full
size (frozen), the testbench with its coverage and mutant bars met, the
technology set-up without SLVT views, constraints for both modes, and every
flow stage from synthesis to GDS: floorplan, power grid up to M9, scan swap
and stitching of eight chains by clock domain, placement, clock trees with the
macros hung on the register tree, global and detailed routing, fill and the
GDS stream (run R08). The whole sign-off has been run on R08's routed design.
Size, design, bench, coverage, mutants, structure, placement, grid,
crossings, macros, gate-level simulation, power, corners, DRC, LVS and
equivalence pass there. Of the own checks, the Vt report, the scan shift
simulation through all eight chains (413,441 cells, 24 minutes), the reset
simulation and the clock tree check at both corners pass on R08. The project's own checks are shown failing on bad
inputs (`tests/test_flow_checks.py`), and the Vt report finds no SLVT cell in
any stage of R08.

Open, each listed in `signoff/pending` with its figure:
- Setup timing is not met: -320 ps and -411 ns from extracted parasitics after
  routing (R08). The worst paths are the due set's pick into the pop head, the
  cycle-5 window loop and the calendar insert. R09 found that ABC's area
  script takes the unplaced netlist from -26.5 to +96.7 ps and global
  placement from -323 to -268 ps, within the size limit. It is not in the main
  line yet, since it changes the synthesized netlist and needs its own run.
- Twelve scan-enable pins in lane 0's flags reach 0.3236 ns of slew at the
  fast corner against 0.32 ns (R08).
- The own floorplan check counts fill and decap cells as logic on the final
  DEF and reads 97.8% utilization, where the flow reports 61%.
- The sign-off checks that had not finished when the R08 records were written
  (routing, IR drop, clocks, electrical, the SDC checks, slack, goals, rtl and
  the record) are listed as such in `signoff/pending`.
- The ECO stage (`flow/eco.tcl`) is written but has not run.
- Mutants 2, 11, 12, 21 and 104 survive. 2, 12, 21 and 104 are judged
  unobservable at the ports, and 11 (the ring bridge's synchronizer reset held
  off) has not been studied yet.
- Case B7 of the design review is open: a close, reopen and close of one flow
  can release a grant of the closed flow.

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
swap, global placement, chain stitching, detailed placement, the clock trees,
global and detailed routing, fill and the GDS. `make signoff` builds the same
from a clean checkout and then runs the project's own checks
(`flow/own_checks.py`: the Vt report on every stage's netlist, a scan shift
simulation through every chain, a four-state reset simulation in Icarus, the
clock tree figures at both corners and the floorplan check) and
`signoff run signoff/tre_engine.toml`. It takes several hours, so it runs
outside CI. Every result is rebuilt from committed files into `build/`.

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
