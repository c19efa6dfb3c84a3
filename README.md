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

*Routed and filled layout of R18, the release build (the same picture as
R17's): lane 0's state and calendar macros on the south edge, lane 1's on the
north edge.*

## Targets and results

**Release 1.0** (tag `v1.0`, release notes Release 1.0) rests on R18, the release
build: a clean checkout of commit fe93a65 built into an empty build folder by
one `make signoff` (flow 2 h 59 min, own checks, then `signoff run
signoff/tre_engine.toml -j 8`, 61 min). It gave SIGNOFF PASS with 29 checks
passed, the record check holding all 18 figures of `runs/signoff.csv`, and
every figure came out equal to R17's, the run that wrote that file. `signoff
run signoff/tre_engine.toml --release` then gave SIGNOFF PASS as well, 29 checks, with the release bars applied and nothing
open (54 minutes).
`signoff/pending` is empty. Figures that include the register files rest on
their typical-only timing view and are estimates.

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

On these changes (run R12, run record R12: registered search results, to global routing) synthesis gives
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
(`make views`). R15 (run record R15) took the
main line to GDS and through the whole sign-off: placement +70.1 ps, global
route +7.4 ps, extracted -20.1 ps. R16 (run record R16) added the
ECO stage on the routed database: 43 cells added and 25 resized, 344 nets
rerouted, setup +12.0 ps and hold +6.3 ps extracted, and every sign-off check
but the RTL comparison passes. R17 (run record R17) keeps a
flop for every RTL register in synthesis, so that no register is merged into
an equal copy: the RTL comparison passes, each lane has its own time
pipeline again, global placement improves from -127.1 to -22.5 ps, and after
the ECO the design closes at +13.2 ps of setup and +8.2 ps of hold.

Release 1.0 was built from a clean checkout as R18
(run record R18), and the release notes (Release 1.0) list what it contains.
After release, `make -o gds views` and `make check-views` at e9f171c built
the hand-off views from R18's final database and read them back: VIEWS PASS
in all four models, and no SLVT cell in the eight stage netlists (run record
Views check, section The views on R18).

Open:
- The models' clock to output lies up to 7.7 ps above the block's own at SS
  (run record Views check), within the check's 10 ps, for a reason not found.
- The spare ECO has no whole sign-off run. On R18's final database
  `make eco-spare` (a18da8a) routes its 12 nets in a scratch window that
  holds the 4,825 nets near them as regular, routed nets (39 min; router
  15 min 37 s at 21.4 GB). On the result every check of the ECO's
  configuration but record passes or has nothing to judge in split
  `--only` runs: routing (0 violations), frozen (13 of 13, 0 cells changed,
  12 nets rerouted), equiv, rtl and slack among them. record fails, since
  `runs/signoff.csv` has no row for the ECO's configuration; only a whole
  run with `--record` writes one, and a whole run at eight cores was
  stopped by the kernel for lack of memory. Split runs are no sign-off (run
  record Spare ECO to a routed database).
- Mutant survivors 3, 12, 21 and 109 in R18's sign-off run, and 98 in an
  earlier draw of the mutants check (run record Mutant survivors). 3, 98 and
  109 are proved unobservable by the proofs in `tests/`. 12 and 21 differ at
  the ports only in what the interface leaves open (an access cut by a ring
  reset is made, a response leaves two ring cycles early), so no legal bench
  case catches them.
- The router peaked at 46.7 GB in R18's detailed route and 46.6 GB in the
  ECO's reroute, on a 47 GB machine. Nothing else can run beside either, and
  a larger netlist will need more memory or fewer threads.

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
| `doc/` | Specification, interface, design review, integration notes and the release notes |
| `runs/` | The run table and the records of the runs that decided something |
| `tests/` | Tests of the project's own checks, and their inputs |
| `eco/` | Changes after release: gates for the spare ECO and the same change as an RTL patch |
