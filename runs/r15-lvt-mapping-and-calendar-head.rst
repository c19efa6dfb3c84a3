R15: LVT mapping, the calendar head without the write-place compare, and repair margins
=======================================================================================

R13's RTL placed at -154.5 ps with ``make`` (f372fe5), and every group below
-40 ps was the calendar's: the write choice into the due set's dead flag of
the calendar head (-154.5 and -119.0 ps), and the choice registers into
themselves (-86.0 ps). R15 takes three steps against that: synthesis with LVT
cells only and ABC's area script, two calendar changes, and setup repair with
a margin at placement, after the tree and after global routing. The main line
at 5fcbbcb (RTL of 80fb079) was then built with ``make`` through global
routing and on to GDS.

Synthesis
---------

With LVT and RVT offered, ABC mapped 76.7% of the placed cells to RVT. Each
variant below was synthesized from R13's RTL (d32c533) in a build folder of
its own and taken through ``make place`` with the flow of that commit. The
global stage is its own report after electrical repair, before timing repair.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Global stage WNS (ps), TNS (ns)
     - Placement WNS (ps), TNS (ns)
   * - LVT and RVT, speed script (R13, f372fe5)
     - 150,170
     - 20,528.6
     - -269.4, -89.8
     - -154.5, -4.7
   * - LVT, speed script
     - 147,632
     - 20,235.9
     - -133.1, -21.3
     - stopped
   * - LVT, area script
     - 162,877
     - 21,153.1
     - -59.5, -3.9
     - -12.0, -0.02

The area script maps onto NAND, NOR and AOI cells, which were already the
faster choice in R09; with LVT alone it gains another 200 ps at the global
stage for 8.5% more cells than R13 (12.2% more than the frozen RTL's 145,176).
The size limit of the specification allows 225,000 synthesized cells. The
netlist has no SLVT cell; placement repair keeps 5.4% RVT cells, mostly
buffers, since the backend stages read both flavours. Leakage stays small: an
LVT INVx2 leaks about 1 nW at TT against 0.1 nW for RVT, which puts the
block's leakage near 0.2 mW (an estimate from that one cell).

Calendar head and insert choice
-------------------------------

On the LVT netlist the worst group (-12.0 ps) ran from the pacing's slot
number into the choice registers, and the dead flag of the calendar head
followed at +6.8 ps. Both RTL changes are in ``rtl/tre_calendar.sv`` and
``rtl/tre_find_next.sv``.

* The head candidates compared the write place, a 128-way select of the slot
  counts, with the head position, and the flow and dead-flag selects waited
  for that compare. A write takes its slot's next free place, which lies
  above every live entry of that slot's copies, so a write can become a
  copy's head only when the copy is empty. The compare and the fit test are
  gone (266b128). Assertions ``write_in_free_place``,
  ``write_above_drain_entries``, ``write_above_prefetch_entries`` and
  ``take_from_valid_head`` check what the candidates rely on.
* The insert search reads a copy of the choice registers of its own, so the
  occupied flags, counts and write place no longer load them
  (``search_copy_agrees``), and the choice registers take one-hot results
  straight from the searches, without an encode and decode (80fb079,
  ``group_hot_agrees`` and ``bit_hot_agrees``).

Each new assertion was seen to fail on a broken copy of the RTL (a search
copy loaded without the insert, counts that never rise, a take from an
invalid head, a write place one low, a full slot's live bit in the prefetch
copy, a write place of six, a wrong bit or group one-hot). On the LVT netlist
the change placed at +1.3 ps with no failing endpoint (162,912 cells); the
calendar has no group below +60 ps there. No equivalence proof against the
earlier RTL was run; the assertions and the bench stand for it.

Repair margins
--------------

Setup repair in a session of its own on that placement, to a 60 ps margin,
reached +60.0 ps in 46 s and +53.3 ps once legalized. Placement now repairs
to 70 ps (30 passes at most), the tree stage to 40 ps and the global-route
stage to 25 ps (10 passes each), for the 142 ps that R08 lost from placement
to extraction.

The main line through global routing
------------------------------------

``make grt`` at 5fcbbcb, then ``make gds``, in one build folder at the
stages' thread counts.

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
     - 21,165.2 (162,912 cells)
   * - Global placement
     - -127.1
     - -5.75
     - 
     - 
     - 22,453, 60%
   * - Placement
     - +70.1
     - 0
     - 
     - setup 70 s
     - 22,796, 61%
   * - Tree, before repair
     - +17.0
     - 0
     - -46.2
     - 
     - 
   * - Tree
     - +44.0
     - 0
     - +13.0 (6,813 buffers)
     - setup 74 s, hold 238 s
     - 23,699, 64%
   * - Global route, before repair
     - -16.9
     - -0.23 (314 endpoints)
     - +2.8
     - 
     - 
   * - Global route
     - +7.4
     - 0
     - +5.2 (380 buffers)
     - setup 167 s, hold 182 s
     - 23,737, 64%
   * - Detailed route, extracted
     - -20.1
     - -0.35 (41 endpoints)
     - +3.2
     - 
     - 

The routed row is the ECO stage's reading of the routed database with
extracted parasitics, before any change.

The tree cost 53 ps of setup and global routing 61 ps, as in R08. Setup and
hold repair at global routing each reached their targets (+25.2 and +15.0 ps),
and the legalization and incremental route after them took back 18 ps of
setup and 10 ps of hold. Global routing has no overflow, 1,296.2 mm of wire,
M2 at 58.9% and M3 at 48.2% of their capacity.

Detailed routing and the ECO
----------------------------

The first detailed route, at 12 threads, grew to 47.6 GB and was stopped by
the kernel in its second iteration, so the route and ECO stages now run the
router at 8 threads (15ef6f7). At 8 threads it took 86 minutes with a peak
of 46.4 GB and ended with no violation: 1,030.2 mm of wire and 1.88 million
vias.

Extracted, the routed database misses setup by 20.1 ps on 41 endpoints
(worst at lane 0's ``due_set.due``), 27 ps below the global route's
figure, and keeps +3.2 ps of hold. The ECO stage then repaired hold to 15 ps
with 525 buffers and added 16 more cells and 8 resizes for setup, and
rerouted the 22,429 nets of the changed cells and their neighbours. Nine
minutes in, at 47.1 GB, the router stopped on a pin that it found no access
point for (DRT-1231, the scan enable of ``flags.gsize[114][1]`` in lane 0).
Whether that flop was among the changed cells' neighbours was not looked at.
The final database of R15 was
therefore built from the routed one without the ECO (``make gds
FINAL_SOURCE=6b_route``).

Placement by unit
-----------------

.. image:: img/r15-place-units.png

``flow/unit_image.py`` colours each cell by the unit of the registers that it
feeds. Lane 0 is in the south half and lane 1 in the north. Each lane's flags
(centres at x 155 and 170 um) and due set (165 and 173 um) sit in the lane's
own half, east of its lane pipeline (69 and 75 um) and ack capture on the west
edge, and west of the merge and formatter on the east edge (225 um); each
lane's pop is spread over 117 to 234 um around its due set. No lane's arrays
reach into the other lane's half, so no region is set. Lane 1's ack capture
registers spread from 2 to 221 um in x (10% to 90% of its cells); they are not
among the paths below +60 ps.

Static drop on the placement
----------------------------

``make ir``'s steps on this placement (OpenROAD's solver, an estimate, with
the logic at R08's 112.96 mW and each register file at 3 mW, 142.95 mW in
all) read VDD 1.84% and VSS 1.98% against the specification's 3%. The worse
rail's map:

.. image:: img/r15-ir-vss.png

Its worst point is lane 0's first window register file in the south-west
corner (6.34, 18.72 um), south of the southernmost VSS bump row.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` on 5fcbbcb passes:
805.67 M acks/s, 805.67 M releases/s, 16 cycles. The mutants bar passes with
survivors 3, 11, 12, 21, 99, 105 and 109. Survivors 99 and 105 are in the new
head candidates (a write into a drain copy that still holds entries), and 11
in the backward search's one-hot start group: the bench never drives those
cases. They are not yet covered by a test.

Sign-off
--------

``python3 flow/own_checks.py`` and ``signoff run signoff/tre_engine.toml -j 8
--record`` on the final database of ``make gds FINAL_SOURCE=6b_route``
(commit 6bef9cd). The own checks pass: Vt, the scan shift simulation through
every chain, the reset simulation, the floorplan check and the clock tree at
both corners. The clock tree figures (extracted):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - clk, SS
     - 313.5 to 384.7
     - 71.2
     - 20.7
   * - clk, FF
     - 176.1 to 221.9
     - 45.8
     - 13.6
   * - ring_clk, SS
     - 91.1 to 102.5
     - 11.4
     - 5.2
   * - ring_clk, FF
     - 48.8 to 59.2
     - 10.5
     - 5.2

Of the sign-off checks, lock, size, placement, structure, design, bench,
grid, macros, equiv, coverage, crossings, lvs, parasitics, corners, gatesim,
drc and mutants pass. The electrical check passes every slew, capacitance
and fanout limit, and fails only because its pending row, which R08's 12
scan-enable pins needed, has nothing left under it; the row is removed.
Clock slew (worst 38.8 ps at TT against 60) and static IR drop (worst 1.84%,
12.9 mV, an estimate with the register files at 3 mW) pass as well, and their
pending rows are removed. Power at the bench workload is 117.2 mW (estimate).
Slack passes 47 of 48 items: setup at func SS misses by 20.1 ps on 41 of
36,163 endpoints (TNS -0.351 ns), from lane 0's ``stage_flow[11]`` into
``due_set.due[133]``, and every hold item passes. The rtl check on the routed
netlist leaves 1,938 RTL and 1,157 netlist registers unpaired and 7,504 of
16,954 next states, 282 macro inputs and two outputs not shown equal; it was
not studied.
