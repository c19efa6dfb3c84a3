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
240.138 x 161.730 um (2.16 um from core to die edge). The floorplan stage now
holds this outline for every netlist and reports the synthesized utilization
against it.

Since the freeze, one RTL change has gone in: the pacing unit's next-send loop
no longer adds the slot rounding constant and shifts twice, for the R08 path
from the slot width copy into `pacing.next_send` (-225 ps). A Yosys induction
proof shows the new unit equal to the old one, and design, bench, coverage and
mutants pass on it. It has not yet been through a layout run.

A second change registers the pop candidates (the due set's round-robin pick,
the drain slot's head entry and its dead flag) from next-state values, for the
R08 groups behind the pop searches (lane_pop head -320 ps, flags -200 ps, due
set -214 ps). At ideal wire at SS the synthesized netlist gives +368 ps at the
head registers, +263 ps at the flags and +217 ps at the due set, against -10,
+99 and +153 ps for the main line before it, with 147,554 cells. Yosys
induction proofs show the new due set and calendar equal to the old ones at
their ports. It has not been through a layout run.

A third change gives the most heavily loaded registers of the lane loops
copies of their own, for the R12b groups from the slot width copy into the
pacing (-46.8 ps), the window loop (-40.2 ps) and the flag read index into
the cycle-4 flight (-26.1 ps). The pacing takes three more copies of the slot
width, the grant and the pacing read a copy of the stage-5 window, and the
pending and grant size reads each take a copy of the flow index. Each copy
differs from its original only where the value is unused, which keeps
synthesis from merging them, and an assertion checks the copy in every
cycle. The netlist has 150,170 cells (148,860 before). Placed from commit
2265848 with placement parasitics at SS, these groups come to -15.1, -7.7
(-13.9 at the window copy) and -12.5 ps, and the design to WNS -122.0 ps,
TNS -3.8 ns and 170 failing endpoints, against R12b's -212.2 ps, -5.6 ns and
211. The worst groups left are the calendar write and due set paths.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL at full
size, the testbench with its coverage and mutant bars met, the technology
set-up without SLVT views, constraints for both modes, and every flow stage
from synthesis to GDS: floorplan, power grid up to M9, scan swap and stitching
of eight chains by clock domain, placement, clock trees with the macros hung
on the register tree, global and detailed routing, fill and the GDS stream
(run R08). Since then the placement stage also builds the scan enable tree and
places 1,860 spare cells for metal-only ECOs (167.1 um2, about 1% of the
standard-cell area, fixed and tied off), and an ECO stage stands between
routing and fill. The whole sign-off has been run on R08's routed design. Size,
design, bench, coverage, mutants, structure, placement, grid, crossings,
macros, gate-level simulation, power, corners, DRC, LVS, equivalence,
parasitics, routing, sdc, constrained, exceptions and goals pass there, and
its figures are in `runs/signoff.csv`. Of the own checks, the
Vt report, the scan shift simulation through all eight chains (413,441 cells,
24 minutes), the reset simulation, the clock tree check at both corners and
the floorplan check pass on R08. The project's own checks are shown failing on
bad inputs (`tests/test_flow_checks.py`).

Open, each listed in `signoff/pending` with its figure:
- Setup timing is not met: -320 ps and -411 ns at the slow corner (R08). The
  worst groups are the per-flow flags, the due set and the calendar counts,
  all behind the pop and insert searches. R09 found that ABC's area script
  gains about 55 ps at global placement within the size limit. R10 tried
  one-hot search results and came out worse (`runs/r10-one-hot-picks.rst`).
- Clock slew at TT: the configuration copies' clock gates drive registers
  along a whole lane, leaf clusters of 20 sinks were too large, and the
  register files' clock pins loaded their leaf nets. The tree stage now clones
  spread clock gates, gives each register file's clock pins a buffer of their
  own and builds leaf clusters of 14; on R08's placement the tree alone then
  gives 65.7 ps of worst slew at SS. This has not been through a full run.
- Static IR drop. The grid is now built from the chip's bump array, with its
  M8 and M9 mesh under every bump and M5 to M7 straps over each register file.
  OpenROAD's solver on the placed main line reads VDD 2.13% and VSS 1.93%
  (was 4.11% and 5.99% on R08's grid, estimates); sign-off's ir check needs
  the routed database and has not run on it.
- Twelve scan-enable pins reached 0.3236 ns of slew at FF in R08. The
  placement stage now builds a buffer tree for `scan_en` by strip, region and
  tile. On the current netlist's stitched database, placed by this stage, the
  worst scan-enable pin slew is 71.0 ps at SS, 52.1 ps at TT and 44.9 ps at
  FF, on the placement estimate before routing (145.5, 140.8 and 144.8 ps
  with repair's tree). The clock tree stage then ran on that placement and
  left the tree and the 1,860 spare cells as they were (setup -236.4 ps, hold
  +7.8 ps, 2,770 hold buffers, against -242.9 ps, +8.0 ps and 2,755 without
  them), and the slews stayed the same. It has not been routed and extracted
  yet.
- The RTL comparison pairs only part of the registers, mostly elements of
  register arrays, so it does not show the final netlist equal to the RTL.
  The bench passes on the final netlist (gate-level simulation), and the final
  netlist is proved equal to the synthesized one.
- The ECO stage (`make eco`, `flow/eco.tcl`) reads the routed database,
  repairs slew, capacitance, setup and hold by sizing and buffering, reroutes
  the changed nets and writes `6c_eco.odb`, which the final stage reads. It
  has never run on a routed database, and its extraction and detailed routing
  have never run at all. Its reading and analysis ran as a dry run on the
  current netlist's global-routed database (`make eco-dry-run`, placement
  estimate): setup -251.4 ps on 4,033 endpoints, hold -13.2 ps on 167. Its
  repair steps then ran on the same database up to the incremental global
  route: setup repair was left out (4,033 endpoints against the limit of
  200), hold repair added 944 buffers, legalization moved only those, and
  27,053 nets were marked for rerouting. Setup repair over those 4,033
  endpoints had shown no progress line after 10 minutes.
- Mutant survivors. The mutants check (`signoff run signoff/tre_engine.toml
  --only mutants -j 4`, at commit b915745 and again, with `test=reopen`
  and the extended `test=resets`, in the run of design, bench, coverage and
  mutants at commit f68834d) leaves 2, 11, 12, 21 and 111. Mutant 104 (`open_hit[251]`
  stuck at 0 in the grant-size update) is proved unobservable by the check
  itself. Of the others only 2 is settled:
  - 2 (bit 19 of the partial-ack window's saturation value) is proved
    unobservable by `yosys tests/prove_mutant2_window_max.ys` (17 minutes):
    on `tre_lane`, whose outputs are the window update's only path to the
    ports, all 26,882 equivalence points are proved. The window update only
    sees a flight below 2^19, so the saturation never acts. The proof models
    the asynchronous resets as synchronous and takes the register files'
    read data as equal in both designs. It has not been shown failing on an
    observable mutant.
  - 11 (the ring bridge's request synchronizer without reset) and 21 (the
    ring node's handshake clear without the ring reset): `test=resets` now
    resets each domain alone in every ring cycle of a write and writes at the
    first ring edge after the release, and neither mutant fails it. Both
    change the handshake only while the other side is still held clear by
    the 60 ns minimum reset, so we expect no test at the ports to catch them.
  - 12 (a pick of the calendar's next-slot search in lane 1): it changes the
    slot that the prefetch reads, so a pop can come later. The interface
    leaves the cycle of a calendar pop free, so no run checks it, and the
    ports differ cycle by cycle, so no equivalence proof can hold.
  - 111 (the lane 0 head register without its core reset) is new in this
    draw and has not been studied.
- With the registered pop candidates (commit 9f5e00a and later) the run of
  design, bench, coverage and mutants passes (26 of 30 and 18 of 20 caught,
  100% of lines, 99.4% of branches) and leaves 2, 11, 13, 21, 100 and 107.
  Three are new in that draw and not studied yet: 13 (a bit of the lowest-bit
  prefix in the calendar's backward search), 100 (`drain_live == 0` stuck
  at 1 in the drain slot's head candidate without a take, which needs an
  insert landing in the drain slot above a live entry in a cycle without a
  calendar pop) and 107 (`open_hit[251]` stuck at 0 in the grant-size
  update, the mutant that the check proved unobservable as 104).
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
