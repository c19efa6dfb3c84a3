R17: every RTL register keeps its flop
======================================

R16 signed off every check but the RTL comparison, which left 1,938 RTL and
1,157 netlist registers without a partner. Most of them read a register that
synthesis had merged into an equal copy under another name (run record RTL
comparison). R17 is R16's RTL and flow with one change in synthesis: every
flop is marked ``keep`` while Yosys optimizes, so that ``opt_merge`` can no
longer fold one register into an equal copy (6d2c7b9). A synthesis with the
mark passed the rtl check before the flow ran, and one without it failed
(run record RTL comparison, section Keeping every register).

The merges also crossed the lanes. In R16 lane 0's calendar and pacing read
lane 1's time pipeline, and several of the RTL's copies made for timing were
undone. With the mark each lane has its own pipeline again, for 845 more
flops and 213 um2 (1.0%).

``make gds`` at 6d2c7b9 ran every stage from synthesis, in one build folder
at the stages' thread counts. The shift SDC change of fe8e3f6 came after the
flow and touches sign-off only.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Repair time
     - Area (um2), utilization
   * - Synthesis
     -
     -
     -
     -
     - 21,378.4 (164,952 cells, 18,532 flops)
   * - Global placement
     - -22.5 (R15: -127.1)
     - -0.10
     -
     -
     - 22,697, 61%
   * - Placement
     - +71.7
     - 0
     - -12.5
     - setup 72 s
     - 23,038, 62%
   * - Tree
     - +46.9
     - 0
     - +12.7 (7,695 buffers)
     - setup 50 s, hold 218 s
     - 24,023, 65%
   * - Global route, before repair
     - -85.0
     - -0.53 (262 endpoints)
     - -10.7
     -
     -
   * - Global route
     - +16.2
     - 0
     - +7.9 (488 buffers)
     - setup 217 s, hold 241 s
     - 24,069, 65%
   * - Detailed route, extracted
     - -11.8
     - -0.23 (39 endpoints)
     - +0.6
     -
     -
   * - ECO, extracted
     - +13.2
     - 0
     - +10.2
     -
     -

Global placement gained 105 ps on R15, since the lanes' calendars and
pacing no longer wait on the other lane's time pipeline. Global routing
before repair lost more than in R15 (-85.0 against -16.9 ps), on lane 1's
``due_set.cal_dead``; setup repair there took it to +16.2 ps with 174
resizes and 71 buffers. Global routing has no overflow: 1,304.2 mm of wire,
M2 at 59.9% and M3 at 46.5% of their capacity.

The detailed route took 96 minutes and ended with no violation, 1,036.0 mm
of wire, at a peak of 46.9 GB. The ECO stage repaired
slew with 7 buffers, setup with 2 Vt swaps and hold with 9 buffers, all to
the stage's 10 ps margins, then rerouted 79 nets in one attempt (34 minutes,
peak 47.1 GB, no DRT-1231 stop). It ran for 54 minutes in all. Unlike R16's,
the reroute took nothing back from the hold margin.

Placement by unit
-----------------

.. image:: img/r17-place-units.png

The unit report (``flow/unit_image.py`` on the placed DEF) puts the lanes in
their own halves, lane 0 south of y = 80 um and lane 1 north of it, with only
the ack capture rows, the commands and the shared units near the middle.
From west to east each lane runs pacing and window update (centres near
x = 55 um), lane pipeline and ack capture (x = 77 to 84 um), flags and due
set (x = 163 to 168 um), pop (x = 170 to 174 um) and calendar (x = 193 to
197 um), with the merge and formatter at the east edge. Each lane's flag
array and due set therefore sit between its ack capture and its pop, and no
unit of one lane spreads into the other lane's half (lane 0's flags span
22.1 to 72.1 um in y, lane 1's 85.9 to 137.7 um).

Layout
------

.. image:: img/layout.png

Sign-off
--------

``signoff run signoff/tre_engine.toml -j 8 --record`` on the final database
(44 minutes) passed 27 checks and failed one: the rtl check stopped with an
error, because the kernel killed its RTL reader (``yosys exited with -9``)
when a CI run started beside the sign-off took the machine's last memory.
The rtl check run alone on the same database (``--only rtl``, 35 minutes)
passed all 7 items, with 157 of 59,811 compare points resting on 20,000
random cycles. A second whole run, with nothing beside it, is recorded
below.

.. list-table::
   :header-rows: 1

   * - Item
     - R16
     - R17
   * - Setup, func SS
     - +12.0 ps
     - +13.2 ps (lane 0's ``calendar.write_bit[4]`` to ``calendar.drain_time[30]``)
   * - Setup, func TT and FF
     - +214.3 and +264.4 ps
     - +202.9 and +256.6 ps
   * - Hold, func SS, TT and FF
     - +12.8, +17.5 and +6.3 ps
     - +8.2, +11.8 and +9.9 ps (``ack1_data[4]`` and ``cmd_data[7]`` into their capture flops)
   * - Shift, setup and hold
     - setup +1,042.9 ps; chain 3's gated registers untimed
     - setup +982.1 ps, hold as in ``func``; every register timed
   * - Clock slew at TT
     - 38.6 ps
     - 38.7 ps
   * - Port registers of ``clk`` at SS
     - within 20.8 ps of their mean
     - within 19.6 ps of their mean (0.341 ns)
   * - Static IR drop
     - 1.84% (12.9 mV)
     - VSS 1.82% (12.7 mV), VDD 1.59% (11.1 mV), estimates
   * - Power at the bench workload
     - 117.2 mW
     - 118.5 mW (estimate; 74.8 mW in the register files)
   * - Cell area, sign-off's figure
     - 20,776 um2
     - 21,105 um2 (64.8% of the core)
   * - Wire
     - 1,030.4 mm
     - 1,035.9 mm, 1.90 million vias
   * - Registers, synthesized cells
     - 17,687, 162,912
     - 18,532, 164,942
   * - rtl
     - 7,504 of 16,954 next states not shown
     - pass (run alone)
   * - Mutants, coverage
     - 27 of 30, 19 of 20 in control logic
     - the same survivors (3, 12, 21, 109); lines 99.8%, branches 99.2%

Every hold figure keeps more than the 5 ps that the integration notes ask
the chip to allow, the worst being 8.2 ps at SS on an ack input.

The shift figures come from the SDC of fe8e3f6, which times ``test_mode`` as
an input. With ``test_mode`` held at 1 by case analysis, as in R16, OpenSTA
disables the rising clock arc of every clock gate, and the registers behind
the gates had no timed path in shift (no path reached chain 3's first flop
on R16's database).

The second whole run (``signoff run signoff/tre_engine.toml -j 8 --out
build/signoff/r17_whole``, 68 minutes, without ``--record``) ran with only a
CI run beside it, whose processes were marked to be killed first. It ended in
SIGNOFF PASS with 29 checks passed: rtl in 2,368 s, and the record check
found all 18 recorded figures within 2% of the first run's.

The own checks (``flow/own_checks.py``) pass: the Vt report, the scan shift
through every chain (923 s), the reset simulation, the floorplan check and
the clock tree at both corners. ``clk`` at SS has 305.4 to 387.8 ps of
insertion and 82.3 ps of skew, with the port registers within 17.8 ps of
their mean; at FF 169.0 to 229.8 ps and 60.8 ps. ``signoff/power_sources.toml``
matches the final DEF.

Not run
-------

The release run from a clean checkout has not started. The spare ECO was not
run on R17's routed database.
