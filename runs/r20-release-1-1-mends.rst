R20: the layout of release 1.1 with every mend
==============================================

R20 is a new layout of the whole block for release 1.1. It carries every RTL
change of the release: the retransmit mark change of design review row B6,
the five mends that R19 has, and two more, given below. Every stage runs
from synthesis on the RTL of commit 1357c22 and the flow of 888506e and
9163ffb, into an empty build folder, at the thread counts that the Makefile
pins, on a machine with 15 cores, 47 GB and a 24 GB swap file.

The RTL
-------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Change
     - Cause
     - Mend
   * - Core reset against a ring access
     - The core reset reaches the core side of the crossing at once and the ring node only through its two-flop view, up to 1.2412 ns of path delay later. The core side cleared its acknowledge toggle at the next ``clk`` edge, and the node took ``response_seen == request_toggle`` as the answer. After an odd number of answered accesses, a request started just before the node saw the reset read the cleared toggle as its answer and left with status 0 and the previous access's data.
     - Only the ring reset clears the toggles. In a core reset the core side makes no access, takes each arriving request toggle as seen, and holds its acknowledge. The node keeps the acknowledge value that it expects from the start of each access (``response_expected``) and completes when it arrives (``tre_ring_bridge``, ``tre_ring_node``).
   * - Entry to RECOVERY or CWR with no paced grant
     - The flags cleared the age only for a paced grant (``pace_write_age_clear`` was ``paced``), and the pacing loop passed the same term to a following entry of the flow.
     - An entry from OPEN writes a fresh next send slot and clears the age too, for the flags and for the following entry (``tre_pacing`` output ``age_clear``, used by ``tre_lane``).

With the toggles kept through a core reset, the minimum reset length rests on
a different event: the core side must still be in reset when the last request
that the node can start before it sees the reset has crossed, at most about
3 ``ring_clk`` cycles and 3 ``clk`` cycles after the fall, against the
6 ``ring_clk`` cycles of the interface. The interface now states its edge
counts at the synchronizers and what that asks of the pins under the
constraint of 1.2412 ns on the reset paths (interface, Clocks and resets).

Tests
-----

Each mend has a test that fails on the RTL before it (commit 882f870) and
passes after it.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Change
     - Test
     - Before the mend
   * - Core reset against a ring access
     - ``make test-rtl``, ``ring_reset_delay``
     - ``reference case, ring 800.0 ps, core 0.0 ps, fall 541.0 ps before edge 1 and 150 ps before clk, request at edge 1, 1 answered: request at the first or second edge 401200000000 answered with status 0 in a later slot, expected status 3 in a later slot``; 38 misses in 13 of 601 cases
   * - Entry with no paced grant
     - ``test=newreno``
     - ``aged entry to CWR: flow 031 grant of edge kg = 44113 captured at kg + 16, 1 segments, retransmit 0, slot time 82900000; expected kg + 142 to kg + 147, 1, 0, 8a700000``, the same for the entry to RECOVERY on lane 1, and each lane's horizon clamp count at 1 for 2

The bench ``ring_reset_delay`` drives the whole block and forces each
synchronizer input of ``rst_n`` to its own delayed copy of the pin, since a
simulation without the delay cannot reach the case. It runs the reported
timing (a ring path of 800 ps, ``rst_n`` falling 150 ps before a ``clk`` edge
that lies 391 ps before the request's ``ring_clk`` edge) and 600 cases over
both path delays from 0 to 1241.2 ps, the phase of the fall, the request's
edge, the toggles' parity and a busy node. Every request must get exactly one
response with the status of the interface, no status 0 response may carry
another register's data, a dropped access must be remembered, and the rules
at the release must hold. In 72 cases an arrival lies within 100 ps of a
clock edge, and those get only the checks that do not count edges.

The new ``test=newreno`` case runs the reported sequence on lane 0 (flow 031,
entry to CWR by an ece ack) and the same with three duplicates on lane 1
(flow 131, entry to RECOVERY) two edges later. It checks the slot time of the
grant exactly and its capture within kg + 142 to kg + 147, since the
interface lets a calendar pop come 1 to 6 edges after the drain slot.

On this RTL, with the new bench, ``signoff run signoff/tre_engine.toml --only
lock,design,bench,coverage,mutants -j 4`` (beside the detailed route):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 383 s
    PASS  bench        16 of 16 items passed, 395 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1760 s
    figures: bench_ack_rate_mps=805.67 bench_release_rate_mps=805.67 bench_latency_cycles=16

Coverage is 99.805% of lines and 99.255% of branches. The mutants check
caught 29 of 30 and 19 of 20 in control logic. Survivor 3 is the one proved
unobservable before (run record Mutant survivors). Survivor 108 is new to
the draw: ``open_hit[251]`` of lane 0 stuck at 0 as the condition of the
open. In the mutated netlist the open still writes ``gsize``; the mutant only
lets a grant write win in a cycle with an open of the same flow. A grant
write needs the flow's open flag, and ``tre_cmd`` opens only a flow whose
flag is clear, so the two never meet. A SymbiYosys proof (abc pdr) of
``tre_cmd`` with the open flag of a symbolic flow showed this from reset and
from all zeros, and failed as it must on a copy of ``tre_cmd`` without the
check of an open of an open flow; it was run outside the repository and is
not committed. The sign-off's own proof left the mutant undecided in that
run, and proved it equivalent in the whole sign-off run below. A copy of
the RTL whose open writes neither ``gsize`` nor ``spare`` for flows 0, 251
and 255 of both lanes fails ``test=commands`` on all six flows, so the bench
already covers the open's write.

The split bench ``ring_reset_split`` shadows the node's new register as well,
and passes its 26 cases.

The flow
--------

Synthesis gave 165,833 cells and 18,545 flip-flops, against R19's 166,202 and
18,544; the new flip-flop is ``response_expected``. The scan swap kept 58
flip-flops with an asynchronous reset, as in R19. Chains 0 to 6 hold 2,628 or
2,629 flip-flops and chain 7 holds 85.

The stages took 1.7 to 2.1 times as long as R19's on a machine of the same
kind, with test builds and simulations beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold (ps)
     - R19 setup / hold (ps)
   * - Synthesis
     - 842
     -
     -
     -
   * - Floorplan, grid, scan swap
     - 291
     -
     -
     -
   * - Global placement, stitching
     - 1,404
     - -61.9
     -
     - -38.6 /
   * - Placement
     - 474
     - +72.1
     - -10.1
     - +68.1 / -11.9
   * - Tree
     - 1,312
     - +40.5
     - +8.0
     - +40.4 / +13.0
   * - Global route
     - 1,330
     - -28.4 before repair, +6.7 after, no overflow
     - +2.6
     - -27.2, +9.4 / +3.3
   * - Detailed route
     - 14,842
     - -16.1 extracted (TNS -0.2 ns, 48 endpoints)
     - +3.2 extracted
     - 7,055 s; -37.7 / +3.9 extracted
   * - Timing ECO stage
     - 5,611
     - +3.1 extracted after the reroute
     - +10.2 extracted
     - 4,162 s; -7.4 / +10.2
   * - Vt ECO stage
     - 230
     - +3.1
     - +10.2
     - about 240 s; +10.5 / +10.2
   * - Fill, final netlist, GDS
     - 657
     - +3.15 extracted
     - +10.21 extracted
     - 638 s; +10.46 / +10.18

The placed database, drawn from ``4_place.def`` by ``flow/place_image.py``
(``runs/img/r20-place.png``): the ten register files stand where R19 has
them, lane 1's five in the north-west and lane 0's in the south-west, with the logic spread
evenly between them.

.. image:: img/r20-place.png

Global route used 59.7% of M2, 46.8% of M3 and 42.1% of M4, with no
overflow on any layer, and 1,307,909 um of estimated wire.

The detailed route ended with no violation after 14,842 s. Its passes left
55,453, 9,563, 7,199, 217, 2, 1 and 1 violations and a stubborn-tile pass
the last one (R19: 55,976, 9,805, 7,527, 219, 13, 2, 1, 1 and 0). The router
peaked at 46,192 MB with the swap file in use, while the bench, coverage and
mutant runs above shared the machine for its first hour. The routed block
has 1,040,326 um of wire and 1,909,055 vias, and the router's antenna check
found no violation.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 27:23:36, elapsed time = 03:48:32, memory = 38756.29 (MB), peak = 46192.34 (MB)
    [INFO ANT-0002] Found 0 net violations.

The timing ECO stage read the routed database at -16.1 ps of setup on 48
endpoints (TNS -0.2 ns) and +3.2 ps of hold, on the flow's extraction,
against R19's -37.7 ps on 162 endpoints. The worst endpoint was
``lane_slice[1].lane_unit.stage_flight[10]``. The repair resized 28 cells
and added 37, 21 of them hold buffers and 15 slew buffers on 11 nets, and
316 nets were routed again. The first routing attempt stopped on a pin
without an access point, the scan enable of
``lane_slice[1].lane_unit.flags.spare[176][2]``, a flip-flop that the ECO
had not touched:

.. code-block:: text

    [ERROR DRT-1231] Pin lane_slice\[1\].lane_unit.flags.spare\[176\]\[2\]$_SDFFCE_PN0P_/SE does not have access point

As the stage provides, the second attempt took the wires off that cell's
five nets and routed them with the rest. The first attempt stopped after
18 minutes, on the same pin as an earlier try of this stage that was cut
short before its end. The second took 48 minutes of routing, with passes
of 1,994, 95, 20, 3, 3 and 0 violations and a peak of 46,659 MB. The
extraction afterwards read +3.1 ps of setup with no failing endpoint and
+10.2 ps of hold.

The Vt ECO stage found no RVT cell on the data paths of the endpoints under
its 10 ps aim, so it swapped nothing. The final stage's own extraction read
+3.15 ps of setup and +10.21 ps of hold. The final netlist has 441,715
instances, 90.7% LVT, 9.3% RVT and none SLVT. The routed block has
1,040,377 um of wire and 1,909,247 vias, and 65% of the core holds cells.

Layout
------

The final DEF drawn by ``flow/place_image.py`` (``runs/img/r20-layout.png``).
Lane 1's five register files sit in the north-west and lane 0's in the
south-west, as in R19.

.. image:: img/r20-layout.png

Paths of the design review's timing rows
----------------------------------------

``flow/path_report.tcl`` read the final database with the final stage's
extraction at SS in mode ``func`` (``build/tre_engine/own/path_report_SS.txt``).
The mode's worst setup slack there is +3.1 ps, on
``lane_slice[1].lane_unit.stage_flight[10]``, as the flow read it.

.. list-table::
   :header-rows: 1

   * - Path
     - Lane 0 (ps)
     - Lane 1 (ps)
     - R19, lane 0 / lane 1 (ps)
   * - Worst setup into ``head_retx`` (design review row M1)
     - +10.1
     - +57.6
     - +67.9 / +99.5
   * - Worst setup through the outputs of ``stage_flow[5]`` (row M2)
     - +583.9
     - +526.5
     - +590.7 / +523.2

Lane 0's ``head_retx`` lost 57.8 ps against R19 but still meets, so row M1
holds. Its path was not traced further.

The own checks
--------------

``python3 flow/own_checks.py`` ran on the final database, beside the
sign-off run below, and every check passed (``OWN CHECKS PASS``):

.. code-block:: text

    vt           PASS  [0 s, build/tre_engine/own/vt.log]
    scan_shift   PASS  [1713 s, build/tre_engine/own/scan_shift.log]
    reset_x      PASS  [6 s, build/tre_engine/own/reset_x.log]
    floorplan    PASS  [8 s, build/tre_engine/own/floorplan.log]
    clock_tree_slow PASS  [128 s, build/tre_engine/own/clock_tree_slow.log]
    clock_tree_fast PASS  [110 s, build/tre_engine/own/clock_tree_fast.log]

* Scan shift: all eight chains shift exactly in a full simulation of the
  final netlist (441,715 cells, 5,418 cycles, 1,675 s in Icarus).
* Clock tree at SS: ``clk`` 18,409 registers, late insertion 328.6 to
  385.1 ps, skew 56.5 ps, the 272 port registers within 17.9 ps of their
  mean of 337.2 ps; ``ring_clk`` 104.7 to 110.0 ps, skew 5.2 ps. At FF:
  ``clk`` 183.8 to 222.9 ps, skew 39.2 ps, port registers within 12.5 ps.
  Utilization 65.2% of the core.
* ``make power-sources``: ``signoff/power_sources.toml`` matches the final
  DEF.

Hand-off views
--------------

``make views`` and ``make check-views`` ran on the final database beside the
sign-off run, and both ended ``VIEWS PASS`` in all four models. The models'
clock to output lies up to 7.8 ps above the block's own timing at SS
(``scan_out[0]``; R19's views: 8.2 ps), 5.1 ps at TT and 3.6 ps at FF, within
the check's 10 ps (``build/tre_engine/views_work/check_views.txt``). The Vt
report of the views finds no SLVT cell in the nine netlists from synthesis
to the final database.

Sign-off
--------

``signoff run signoff/tre_engine.toml --record -j 8 --out
build/signoff/tre_engine`` ran on the final database, with the own checks
and the views beside it for its first 40 minutes, and took 6,300 s:

.. code-block:: text

    PASS  lock, size, design, structure, bench, placement, coverage, equiv,
          lvs, gatesim, crossings (7 of 7), drc, electrical, parasitics,
          corners (11 of 11), slack (48 of 48), grid, mutants, macros, rtl,
          power, exceptions, constrained, clocks, sdc, ir, routing, goals
    N/A   rebuilt, frozen, antenna, levels, faults
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ack_rate_mps=805.67 bench_release_rate_mps=805.67 bench_latency_cycles=16 synth_cells=1.6582e+05 die_area_um2=38838 core_area_um2=37120 cell_area_um2=21226 wire_length_um=1.0404e+06 power_mw=118.79 period_ns=1.2412 setup_slack_ns=0.003146 hold_slack_ns=0.010208 timed_endpoints=76198 exceptions=15 excepted_endpoints=344 max_delays_ns=1.2412
    SIGNOFF PASS tre_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slack check read the same worst setup path as the flow, +3.146 ps at
``func`` SS from ``_308223_`` to ``lane_slice[1].lane_unit.stage_flight[10]``,
and +255.9 ps at FF. Hold is +13.9 ps at SS (``ack1_data[7]`` into the ack
capture) and +10.2 ps at FF, on the scan path from
``lane_slice[1].lane_unit.flags.spare[193][1]`` to
``stage_behind_third[2]``. The ``clk`` slew at TT is 32.2 ps, the port
registers lie within 17.9 ps of their mean at SS, and the static drop is
1.82% on VSS and 1.43% on VDD (estimates). The RTL comparison proved 19,364
of 19,517 registers' next states and left 153 compare points to 64 random
runs of 20,000 cycles, with no difference.

The mutants check caught 29 of 30, and 20 of 20 in control logic. Mutant 3
survives as before. This run's proof found mutant 108 equivalent, where the
run of the same check on the sources beside the detailed route had left it
undecided, so it no longer counts as a survivor.

With every check passed, ``signoff run signoff/tre_engine.toml --release -j 8
--out build/signoff/release`` ran on the same database, alone, and took
6,236 s. It ended ``SIGNOFF PASS tre_engine: 29 passed``, with the record
check holding every figure within 2% of ``runs/signoff.csv``.

What was not run
----------------

* The clean-checkout ``make signoff``. R20's stages ran in two parts: the
  timing ECO stage, cut short the first time, ran again from its start from
  the build folder that the first part left.
* Timing, power and drop that include the register files rest on their
  typical-only view (estimates).
