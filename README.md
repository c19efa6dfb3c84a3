# Fluorspar-TRE: the TCP replay engine `tre_engine`

`tre_engine` is the congestion-reactive flow scheduler of a WAN test appliance.
It takes live acknowledgments on two ack lanes, keeps NewReno and RTT state for
512 replayed flows, paces them onto a calendar per lane and releases one 96-bit
descriptor per cycle to the trace transmitter. The block is built flat on ASAP7
with LVT and RVT cells only (no SLVT) at 805.66 MHz, with ten
`fakeregfile_128x64` register files.

<img src="runs/img/layout.png" alt="Layout of tre_engine" width="480">

*Routed layout of R18, lane 0's macros on the south and lane 1's on the north.*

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

Closed: the specification, interface and reference model, the RTL at full size,
the testbench with its coverage and mutant bars met, every flow stage from
synthesis through the timing ECO to GDS, sign-off of release 1.0 with the
project's own checks (run record R18), and the hand-off views of R18 with VIEWS
PASS in all four models (run record Views check, section The views on R18).

Open:
- Release 1.1 is in work: design review row B6 (a retransmit mark lost when
  its grant is popped four or five cycles after the ack, rated high) fixed as
  an all-layer ECO of 76 new cells on R18's final database (`make mark`,
  `signoff/tre_engine_retransmit_mark.toml`). The patched RTL and bench pass
  the bench, coverage and mutants, and the bench's new cases fail on 1.0.
  The ECO has no routed result of its final patch yet: the south half of
  the die routes clean, but the north half's scratch route changes 18 held
  nets beyond its window, which the route script refuses. Its whole sign-off
  run with `--record`, its views and the clean-checkout `make signoff` that
  would release it have not run (run record Retransmit mark ECO,
  `signoff/pending`).
- The models' clock to output lies up to 7.7 ps above the block's own at SS,
  within the check's 10 ps, for a reason not found (run record Views check).
- Mutants 3, 12, 21 and 109 survive R18's sign-off, and 98 an earlier draw.
  3, 98 and 109 are proved unobservable, and 12 and 21 differ at the ports only
  where the interface leaves the outcome open (run record Mutant survivors).
- The router peaked at 46.7 GB in R18's detailed route and 46.6 GB in its ECO
  stage, on a 47 GB machine; release 1.0's stages keep their settings
  (integration notes, Router memory). The ECOs after release route in scratch
  windows of about 20 GB.

## Building and testing

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. No other package is used. The test command, which CI runs:

    make ci

It runs the reference model's self-test, `signoff run signoff/tre_engine.toml
--only lock,design,bench,coverage,mutants`, the bench on release 1.1's patched
sources (`--only lock,design,bench` of the ECO's configuration), the flow through global placement
and scan stitching, a trace of every scan chain, the early sign-off on the
placed database, and the tests that show the own checks failing on bad inputs.

`make gds` runs every stage from synthesis to GDS into `build/`. `make signoff`
builds the same from a clean checkout, then runs the own checks
(`flow/own_checks.py`) and `signoff run signoff/tre_engine.toml`, then release
1.1's ECO, its own checks and `signoff run
signoff/tre_engine_retransmit_mark.toml`. It takes hours, so it runs outside
CI. `make views` writes the hand-off views into
`build/tre_engine/views`, and `make check-views` reads them back (Integration
notes, section Hand-off views). `make mark` runs release 1.1's ECO on the
final database into `build/retransmit_mark`, and `make mark-synth`,
`make mark-views`, `make mark-check-views` and `make mark-own-checks` give
its patched RTL's netlist, its views and its own checks (Integration notes,
section Retransmit mark ECO).

Folders: `rtl/`, `tb/` (testbench), `model/` (reference model), `constraints/`,
`flow/`, `signoff/`, `doc/`, `runs/` (run records), `tests/` (tests of the own
checks) and `eco/` (ECO patches).
