# Fluorspar-TRE: the TCP replay engine `tre_engine`

`tre_engine` is the congestion-reactive flow scheduler of a WAN test appliance.
It takes live acknowledgments on two ack lanes, keeps NewReno and RTT state
for 512 replayed flows, paces each flow's window room into grants of one to
four segments, schedules them on a calendar per lane and releases one 96-bit
descriptor per cycle to the trace transmitter. Configuration and counters sit
on a register ring on its own 100 MHz clock. The block is built flat on ASAP7
with LVT and RVT cells only (no SLVT) at 805.66 MHz, with ten
`fakeregfile_128x64` register files.

![Global placement of tre_engine](runs/img/gplace.png)

*Global placement of run R04: lane 0's state macros along the south edge, lane
1's along the north edge, each lane's calendar macro further east.*

## Targets and results

The design is **not signed off**. The flow ends at placement and setup timing
is far from met. Figures that include the register files rest on their
typical-only timing view and are estimates.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 37 ps | WNS >= 0 (placement: >= -62 ps) | -909 ps, TNS -373 ns after placement repair | R04, 1bad08f |
| Hold, SS and FF, 8 ps | >= 0 | +9.6 ps after placement repair (ideal clocks) | R04, 1bad08f |
| Vt | no SLVT at any stage | 0 SLVT after synthesis and after placement (147,033 instances) | R04, 1bad08f |
| Utilization | 54% at the floorplan, 1.5:1 outline | 54.0%, core 229.500 x 153.090 um; 61% after placement | R04, 1bad08f |
| Layers | M1-M7 signal, M8-M9 power | flow set to M2-M7 signal, mesh on M8-M9; not routed yet | R04, 1bad08f |
| Static IR drop | 3% per rail, 3 mW a macro | not analysed yet | |
| Ack rate of the slower lane | >= 805.66 M/s | 805.67 M/s | bench test=workload, b7d7044 |
| Release rate while due flows wait | >= 805.66 M/s | 805.67 M/s | bench test=workload, b7d7044 |
| Ack-to-release latency, due flow | <= 16 cycles | 16 cycles | bench test=latency, b7d7044 |
| Macro area | >= 2,808 um2 | 2,809 um2 (ten macros) | R04, 1bad08f |
| Size | about 50,000 placed instances | 134,963 cells after synthesis, 147,033 placed instances | R04, 1bad08f |
| Mutants | 26 of 30, and 14 of 20 in control logic | 21 of 30 and 7 of 20, before the bench was strengthened | signoff mutants, 66ad8a4 |

The size is 2.6 times the plan's estimate. The per-flow flag array, the
calendar and the due set are the largest parts, and the specification gives the
corrected planned size. The locked size limit (150,000 synthesized cells) is
met.

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL of every
unit at full size, the self-checking testbench (all eleven runs pass on the
RTL), the technology set-up without SLVT views, constraints for both modes, and
the flow through placement with its own checks.

Open, each listed in `signoff/pending` where sign-off sees it:
- Setup timing after placement (R04: -909 ps). The worst path is the first
  pacing multiply, mapped as a ripple-carry array; the cycle-5 window loop and
  the calendar's count loop follow.
- The placement row check failed in R04 on end caps under the channel density
  caps. The floorplan is mended, but no placement has been run with it yet.
- The bench catches too few mutants (21 of 30 and 7 of 20 at the last full
  draw); it has been strengthened since and CI measures it again.
- Clock tree, scan stitching, routing, GDS and the full sign-off run have not
  been made, so the hand-off views do not exist yet.
- The RTL is not frozen, so coverage is not yet in CI.
- Stretched acks of more than eight segments lose rate, and a timeout
  retransmit is not built (design review, cases C1 and C2).

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, `signoff run signoff/tre_engine.toml
--only lock,design,bench`, the flow through global placement, the early
sign-off on the placed database, and the tests that show the project's own
checks failing on bad inputs. The stages rerun only when their inputs' content
changes, so a second run reuses the build folder.

`make place` carries the flow through detailed placement with timing repair.
Every result is rebuilt from committed files into `build/`.

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, KLayout and Python 3. No other
package is used.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the register file, clock gate and synchronizers |
| `tb/` | The testbench and simulation models of the macro and the clock gate |
| `model/` | The Python reference model; it generates the vectors in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Technology set-up, synthesis settings, the Tcl stages and the flow's own checks |
| `signoff/` | Sign-off configuration, the specification's locked limits and the open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The run table and the records of the runs that decided something |
| `tests/` | Tests of the project's own checks, and their inputs |
