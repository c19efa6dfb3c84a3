tre_engine specification
========================

``tre_engine`` is one TCP replay engine of the Fluorspar-TRE appliance. It
turns live acknowledgments into paced send grants for 512 replayed flows. Each
of its two ack lanes owns 256 flows (flow bit 8 is the lane), runs NewReno and
RTT estimation on every ack, converts window room into a grant of one to four
segments, paces that grant from the smoothed RTT and the window, and schedules
it on the lane's calendar. A merge picks one grant per cycle from the two lanes
and sends it to the trace transmitter as a 96-bit descriptor. The block runs at
805.66 MHz (1.2412 ns) on ASAP7 with LVT and RVT cells only and ten
``fakeregfile_128x64`` macros, and is built flat.

What is seen at the ports and registers, including every rule of the
arithmetic, is in the tre_engine interface document. This document describes
how the block is built to meet it, and derives the main sizes and margins.
The figures below are derived from the limits and, where marked as estimates,
from the kit's Liberty tables and the macro's typical-only view. Every measured
figure names the run that made it. Most are from R15, the latest run routed to
GDS and taken through the whole sign-off, on the current RTL (commit 80fb079,
the frozen RTL of commit 23f24e0 with the changes listed under Changes since
the freeze). R15's final database was built without the timing ECO stage.
R16 is R15 with that stage on the same routed database; it gives the block
setup +12.0 ps at SS and hold +6.3 ps at FF. R17 is the same RTL with a
synthesis that keeps a flop for every RTL register (18,532 against 17,687),
routed and taken through the ECO and the whole sign-off: setup +13.2 ps at
SS, hold +8.2 ps at SS and +9.9 ps at FF, 21,105 um2 of cells and 118.5 mW
at the bench workload. A
figure from R07, R08 or R11 is on the frozen RTL or its first change, one from
R12 or R13 on an RTL before the calendar changes of R15, and every run before
R15 used an earlier flow.

Units and sizes
---------------

Sequences are bytes modulo 2^20, times are time-base ticks modulo 2^32, the
RTT unit is 2^S ticks (S = ``rtt_shift``, 10 at reset) and a calendar slot is
2^W ticks (W = ``slot_shift``, 8 at reset). With a 1 ns tick, the reset values
give srtt in units of 1.024 us and slots of 256 ns, so the 127-slot horizon is
32.5 us. The parameter ``LANES`` (1 or 2, default 2) sets the number of ack
lanes, and the block is built with 2. One lane would not do, although the
trial synthesis came out far above the planned size (see Sizes and margins),
because the ack rate needs both lanes and the locked macro-area goal counts
all ten macros.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Unit
     - One per
     - Work
   * - ack input
     - lane
     - West-edge port register, registered ``ready``, lane check
   * - flow flags
     - lane
     - open, new, pending, gsize, retx, stale, age, regrant and spare for 256 flows, in flip-flops
   * - state banks
     - lane
     - Two window and two RTT macros banked by flow bit 0, with write-back registers beside each pair
   * - window update
     - lane
     - Same-flow forwarding and the NewReno loop
   * - RTT update
     - lane
     - RTT sample, srtt and rttvar, history forwarding
   * - grant
     - lane
     - Pending test and set, room against M to 8M, spare, send end
   * - pacing
     - lane
     - Reciprocal tables, two 16 x 16 multiplies, next-send loop, slot numbers
   * - calendar
     - lane
     - One macro, slot counts, full vector, insert with clamp and spill, prefetch and bypass, drain slot
   * - due set
     - lane
     - Due, queued and dead bits and the round-robin pick
   * - pop
     - lane
     - Alternation between due set and drain slot, pop register
   * - merge
     - engine
     - Lane merge, descriptor format, release sequence, east-edge register
   * - command unit
     - engine
     - Open and close, north edge
   * - time base
     - engine
     - East-edge register and the lane copies
   * - registers
     - engine
     - Configuration and counters, clock-gated
   * - ring node and bridge
     - engine
     - Ring frames on ``ring_clk`` and the core side of the crossing

Macros, clock gates and synchronizers are reached only through the wrappers
``tre_mem_128x64``, ``tre_clock_gate``, ``tre_sync`` and ``tre_reset_sync``.

Lane pipeline
-------------

Cycle n of an ack is the cycle whose result is registered at edge k + n - 1,
where k is the edge at which the port accepts the ack. The ack-to-release
latency limit is 16 cycles for a due flow without contention, and the pipeline
uses all of them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Stage
     - Work
   * - 1
     - capture
     - Port register at edge k
   * - 2
     - lookup
     - Lane check, open and new flags, read address to the window and RTT banks, RTT sample subtract
   * - 3
     - read
     - Macro read (218 ps clock to data, 240 ps with the 10% derate of a typical-only view)
   * - 4
     - align
     - Read data to the update logic, forwarding compares, congestion-avoidance increment and its lookahead
   * - 5
     - update
     - Window loop (9-bit compare, six-way select, 20-bit add), srtt and rttvar
   * - 6
     - grant
     - Pending test and set, room against M to 8M, spare, send end, reciprocal lookup
   * - 7, 8
     - multiply 1
     - srtt x R6; window write-back from the registers beside the banks
   * - 9, 10
     - multiply 2
     - m1 x gb, shift by S + 1 - e
   * - 11
     - pace
     - Next-send loop, slot number and the full-width slot difference, clamped to 128
   * - 12
     - schedule
     - Due bit, or the slot choice from the counts and the write in flight, registered; RTT write-back
   * - 13
     - pop
     - Round-robin due pick or next drain entry; masked calendar write and slot count from the registered choice
   * - 14
     - merge
     - Earlier slot time wins, ties alternate
   * - 15
     - format
     - Descriptor built, release sequence
   * - 16
     - out
     - East-edge register; the receiver captures it at edge k + 16

Each per-flow loop closes in one cycle and forwards from every update in
flight between its own read and the landing of its write. The window loop only
selects and adds. The congestion-avoidance increment enters it ready-made from
cycle 4, which keeps a lookahead copy of the update of the ack one place ahead
on the same flow so that the result still equals the sequential rule. The
grant loop in cycle 6 forwards pending and send end from the ack one place
ahead. The RTT word lands in cycle 12, so the lane keeps a history of the last
ten (flow, srtt, rttvar, ns) results to cover the distance. The macro model
returns X for a read of the word written in the same cycle, so a missed forward
shows in the testbench.

A regrant pass enters the pipeline in cycle 1 of an edge at which the port
accepts no ack. It reads the same words, takes no room of its own and grants
the spare segments that the last ack recorded in the flag array, so it needs
neither a port nor an ack sequence. The grant flags of an entry are written
one cycle after its grant step, and the grant step forwards them from the
entries two and three places ahead.

The schedule request carries the low 16 bits of the grant's slot number.
Cycle 12 compares them with the drain slot modulo 2^16, or modulo 2^(32 - W)
when W is above 16, so a grant must stay less than 2^15 slots ahead of the
drain slot. The interface lists this as an operating limit, and the
full-width difference of review case S3 is not built. For W = 8 the limit is
2^23 ticks, far beyond the 127-slot horizon, but with W = 0 a 40,000-tick
interval breaks it and the grant is released at once instead of clamped.

Changes since the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 23f24e0 (run R07). Since then it has changed
only inside the lanes and the register block and in the wiring between them,
each time for a group of
failing setup paths in a placement report, and the ports, registers and edge
timing of the interface are the same.

.. list-table::
   :header-rows: 1
   :widths: 34 32 34

   * - Change
     - Paths it was made for
     - Evidence that behaviour is kept
   * - The next-send loop of cycle 11 without its rounding add and second shift
     - R08 ``pacing.next_send``, -225 ps
     - Yosys induction proof against the frozen unit
   * - Slot counts raised from the registered slot choice, with the written slot forwarded into the next choice
     - R11 counts and write position, -117 and -164 ps
     - Assertions in every cycle of the testbench, and a bounded miter from reset to depth 3 on an earlier version
   * - The due set's pick and the calendar's drain head and its dead flag held as registers loaded from next-state values
     - R08 head -320 ps, flags -200 ps, due set -214 ps
     - Assertions in every cycle, and Yosys proofs of the due set and the calendar's pop side against the frozen units
   * - The window loop's increment folded into its sum, AND-OR selects in the pacing and the cycle-4 flight pick, grant events from the stage-6 registers
     - R11 window loop -153 ps, flight -88 ps
     - Yosys proofs of the pacing, increment and lane units
   * - Copies of the most heavily loaded loop registers: three more slot-width copies for the pacing, a copy of the stage-5 window for the grant and the pacing, and a flow index copy each for the pending and grant-size reads
     - R12 slot width -46.8 ps, window loop -40.2 ps, flag read index -26.1 ps
     - An assertion on each copy in every cycle. No equivalence proof was run.
   * - The calendar's head candidates without the write-place compare, the insert search on a copy of the choice registers of its own, and one-hot choice registers loaded straight from the searches
     - R13 write choice into the head's dead flag -154.5 ps, choice registers -86.0 ps
     - Assertions in every cycle, each seen failing on a broken copy of the RTL. No equivalence proof was run.

Each copy differs from its original only where the value is unused (an empty
stage, or a cycle without a publish), which keeps synthesis from merging the
two. The first change is R11's RTL, the next three came with R12, the copies
with R13 and the calendar changes with R15.

Per-flow state
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Store
     - Bits
     - Fields
   * - window word
     - 64
     - cwnd 20, ssthresh 20, send_end 20, phase 2, dupcnt 2
   * - RTT word
     - 64
     - srtt 16, rttvar 16, ns 32 (recover 20 and next-send slot 12 in RECOVERY and CWR)
   * - flags
     - 17
     - open, new, pending, gsize 3, retx, due, queued, dead, stale, age 2, regrant, spare 3

The flags take 256 x 17 = 4,352 flip-flops per lane. A regrant pass has no ack
sequence, so each ack records in spare the whole segments of room beyond its
own or the waiting grant, up to four, and the pass grants them. The 3-bit
count takes the place of a 20-bit copy of the last ack sequence per flow,
which would let the pass compute its room but costs 5,120 more flip-flops and
two 256-to-1 multiplexers of 20 bits per lane. The price is that one ack releases
at most eight segments (see Known weaknesses).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - Macro
     - Per lane
     - Words
     - Content
   * - window
     - 2
     - 128 x 64 each
     - Window word, bank = flow bit 0, address = flow bits 7:1
   * - RTT
     - 2
     - 128 x 64 each
     - RTT word, same banking
   * - calendar
     - 1
     - 128 x 64
     - Slot s holds six 8-bit flow indices in bits 47:0

An insert writes one entry by mask and never reads the macro, because the
counts are flip-flops. A count takes its insert in the cycle of the write, one
cycle after the slot choice, so no count is updated through the search. The
next choice sees the write in flight added back: its slot is occupied, and full
when the write takes the sixth place. The read port belongs to the pop side,
which prefetches the next non-empty slot. An insert into a slot that is being
read, held in the prefetch register or held in the pop register also goes into
that copy, a read of a word written in the same cycle takes the write data, and
an insert into a slot that the prefetch has already skipped as empty restarts
the prefetch. An open writes no macro. The first ack of a connection ignores
the words that it reads and starts from the initial values.

The pop candidates are registers. The due set's round-robin pick, the drain
slot's head entry and the dead flag of that entry are loaded at each edge with
what a search of the next state would give, so a pop's flag reads and decodes
start at flip-flops. Assertions in the RTL check in every cycle of the
testbench that each register equals the plain search of the current state.
A write takes its slot's next free place, which lies above every live entry
of that slot's copies, so a write becomes a copy's head only when the copy is
empty, and the head candidates do not compare the write place with the head
position. The insert search reads a copy of the slot choice registers of its
own, and the choice registers are loaded one-hot from the searches.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 1.2412 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - ring clock
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - Asserted asynchronously, released through ``tre_reset_sync``; logic resets synchronously
   * - ``ring_rst_n``
     - ring reset
     - The same on ``ring_clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks 10 ns

The only crossing carries ring accesses into the core domain: a request toggle
with held index and data, synchronized by ``tre_sync`` and qualified, and an
acknowledge toggle back with held read data. Each reset is synchronized into
the other domain. The ring node samples its view of the core reset as data, so
that view comes through a two-flop synchronizer without an asynchronous clear,
and the core side sees a core reset up to about 3 ``ring_clk`` cycles earlier.
A core reset therefore changes neither toggle. The core side absorbs request
toggles while it is in reset and holds its acknowledge, and the ring node drops
its outstanding access when its own view of the reset begins. Had the core side
cleared its acknowledge, the ring node would have taken the clear for the
answer to every second access. The core reset must outlast the last request
that the ring node can start before it sees the reset, about 3 ``ring_clk``
cycles after the fall, by the 3 ``clk`` cycles of the core side's
synchronizer. The minimum reset length is 6 ``ring_clk`` cycles for both
resets, which leaves about 2.5 cycles of margin. A ring reset clears both
toggles. It needs less, because the ring node clears its toggle at the first
``ring_clk`` edge and the core side's synchronizer holds its end clear until 2
``clk`` edges after the release. The 49 ``clk`` cycles of that
length also clear every pipeline stage, since the core resets synchronously in
one edge.

In ``shift`` mode both clocks run at 10 ns, ``test_mode`` opens every clock
gate through its test enable, and every flip-flop without an asynchronous
reset is a scan flip-flop. The flow stitches 8 chains after global placement:
chains 0 to 6 take the ``clk`` flip-flops in seven strips of equal count from
west to east, and chain 7 takes the ``ring_clk`` flip-flops, so no chain
crosses a clock domain. In R19, chains 0 to 6 hold 2,629 flip-flops each
(2,628 in chain 0) and chain 7 holds 84, so a load takes 2,629 shift cycles,
about 26.3 us at 100 MHz. Each chain runs down the west
half of its strip and back up the east half, so it starts and ends at the
north edge of its strip, and no chain ends on a synchronizer's first stage.
The pin placer put ``scan_in`` at the north-east corner and ``scan_out`` near
the centre of the north edge, so the chains of the outer strips run a long
wire from their ports. The scan flip-flop has only an inverted output, so each
stage inverts. The 58 flip-flops with an asynchronous reset in R19 (the
reset synchronizers that assert asynchronously, the ready outputs and the ring
output register) are not scanned.

``scan_en`` reaches every scan enable pin (18,486 in R19)
through a buffer tree that the placement stage builds after stitching and
before timing repair. It follows the chains' strips. A root buffer at the
centre of the strip buffers drives one buffer in each of the seven strips,
each strip is cut south to north into six regions of equal count with a
buffer each, and each region is cut into tiles of at most 32 pins and 40 um of
wire, each driven by a leaf buffer at the centre of its pins. The ``scan_en``
pin sits at the north-east corner, so feed buffers carry the signal from its
port buffer to the root in pieces of at most 80 um. Every level is sized for
about half of the 320 ps slew limit (see Sizes and margins). In ``func`` the
signal is held at 0 and in ``shift`` at 1 by case analysis, and the flow
leaves it free so that its hold paths are repaired.

Floorplan
---------

The outline is 1.5 wide by 1 high. The core is sized from the cell and macro
area at 54% utilization, and the frozen RTL (commit 23f24e0) fixes it. Its
synthesized netlist has 19,957.7 um2, which include 10 x 8.36 x 33.6 =
2,809 um2 of macros (run R07). The floorplan stage gives a core of
235.818 x 157.410 um and a die of 240.138 x 161.730 um, which leaves 2.16 um on
each side between core and die edge. The plan's estimate of about
152 x 101 um rested on 5,500 um2 of cells and no longer holds. The floorplan
stage holds this outline for every later netlist. R15's netlist has
18,413.3 um2 of cells by LEF area, so with the macros it fills 57.2% of the
core, and its final database fills 63.9% with the taps, the spare cells and
the buffers of the later stages, against a ceiling of 70% (floorplan
check).

Data flows west to east. Lane 0 takes the south half and lane 1 the north
half. Each lane's four state macros stand in a row along its die edge,
starting at the west core corner, all in MY so that their pins face the
channel east of each bank, and the calendar macro stands further east in R0
with its pins facing west, towards the lane. Neighbouring macros are
16.21 um apart, which leaves 14 um of rows between their 1.08 um halos, so
every channel row gets taps. The positions below are lower-left corners from
the floorplan check of R15. They follow from the flow's settings alone, since
the outline is fixed.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Macro
     - Orientation
     - x (um)
     - y, lane 0 and lane 1 (um)
   * - window bank 0
     - MY
     - 2.16 to 10.52
     - 2.16, 125.28
   * - window bank 1
     - MY
     - 26.73 to 35.09
     - 2.16, 125.28
   * - RTT bank 0
     - MY
     - 51.30 to 59.66
     - 2.16, 125.28
   * - RTT bank 1
     - MY
     - 75.87 to 84.23
     - 2.16, 125.28
   * - calendar
     - R0
     - 112.27 to 120.63
     - 2.16, 125.28

Lane 0's row touches the south core edge. Lane 1's row stands on the row and
M4 track grid 0.69 um below the north core edge, a gap that lies inside its
halo, so no cell and no tap row falls in it. Lane 1 repeats lane 0's
orientations rather than mirroring them.

The macros are 33.6 um tall and each half of the core is 78.7 um high, so each
half keeps a band of about 45.1 um between its macro row and the centre line.
The ack pins of each lane are constrained to that band on the west edge, and
the plan puts ack capture and ``ready`` within 20 um of the west edge and the
release register within 20 um of the east edge. In R15's final database the
release register sits within 12 um of the east edge. The sequence, ECN and
duplicate capture registers of both lanes, 54 of the 64 echo bits, lane 0's
capture valid and the ready register that both lanes share after synthesis
lie within 20 um of the west edge. The placer moved the others towards their
loads: 8 of lane 0's 9 flow index bits lie at up to 128 um and all of lane
1's at 80 to 104 um, lane 1's capture valid at 68 um, and the remaining echo
bits at up to 45 um. The time stamp that an ack takes from the time base
(one register for both lanes after synthesis) sits at 103 to 207 um, between
the time base register on the east edge and the lanes. None of these
registers starts or ends a failing path in R15 at SS. The ack inputs reach
them with at least +116.7 ps, and the worst path that they start, from lane
0's capture valid into its regrant flag, has +13.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Count
   * - west
     - ``ack0_*`` in the south half, ``ack1_*`` in the north half
     - 196
   * - east
     - ``rel_valid``, ``rel_data``, ``timebase``
     - 129
   * - north
     - ``cmd_*``, ``ring_*``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 186
   * - south
     - none
     - 0

The pin positions, as placed, are in the tre_engine integration notes.

Spare cells
-----------

Spare cells for a metal-only ECO stand in groups on a 12 x 10 grid over the
core, so each lane has 60 groups about 19.7 um apart across and 15.7 um apart
upward. A group is a row of two ``INVx1`` (RVT), two ``INVx2`` (LVT), two
``NAND2x1`` and two ``NOR2x1`` of each flavour and two ``AO22x1`` (RVT), which
serve as muxes because the kit has no mux cell. Every second group also holds
an ``SDFHx1`` (LVT). One ``TIELOx1`` per group ties every input, the scan
flip-flop's clock, data, scan input and scan enable included, and every output
is left open, so no logic depends on them and the flip-flop is on no clock
tree and no chain. The 120 groups make 1,860 cells and 167.1 um2, 0.91% of the
standard-cell area of R15's netlist (18,413.3 um2 by LEF area without the ten
macros) and 0.97% of the frozen RTL's 17,148.7 um2.

The placement stage places each group on legal sites at its grid point, or in
the nearest row that has room for it outside the macro halos, before the logic
is legalized round it. The cells are named by grid column, row, cell and
index (``spare_00_00_inv_r_1`` is the first RVT inverter of the south-west
group),
are fixed (FIRM) and are marked dont_touch, as are their tie nets, so that no
repair step sizes, buffers, moves or removes them. Their names and sites are
written to ``build/tre_engine/spare_cells.txt``. The floorplan check counts
them in the utilization and fails on a spare that is not fixed. The scan check
and the flow's constraint check accept a scan flip-flop off the chains and
unclocked only when it is named as a spare and its clock is on a tie cell.

Power grid and clock
--------------------

M1 and M2 carry the standard-cell rails. Straps on M5, M6 and M7 cross the
whole core, and each register file gets denser straps of its own on the same
layers over its M4 supply rails. M8 and M9 form the top mesh, aligned to the
chip's bump array, and the block's supply pins are on M9. Signals route on M1
to M7 only.

The static IR limit is 3% per rail, 21 mV at the 0.70 V supply. It is the
block's own share, so the chip grid above has its own budget. The chip feeds
the block from the bump array stated in the tre_engine integration notes: each
rail's bumps on a 50 um square, VSS offset by half a pitch in x and y, 16 um
pads, and the block's centre midway between a VDD and a VSS bump. Each rail
then has 15 bumps over the block. A pad meets every M9 strap of its rail that
runs under it, and the feed points for the drop analysis sample those straps
every 2 um under the pad (``flow/power_sources.py`` writes them from the
layout).

We size the mesh at the typical corner, where the drop is judged, for 143 mW.
That takes R08's sign-off power on the bench workload (113 mW, an estimate on
the frozen RTL) as logic alone and adds 3 mW for each of the ten register
files. It is 204 mA a rail, or 13 mA for each bump's 50 x 50 um share of the
die. That current spreads out over the mesh to the far corner of the share,
about 28 um from the pad, and drops roughly I R / 2 pi x (ln(28 / 7) - 0.5) =
0.14 I R on the way. Here R is the mesh's sheet resistance a rail and 7 um is
the radius over which a pad's three straps feed it. With M8 and M9 at 0.4 ohm
a square, seven 2 um straps a rail per bump pitch (7.143 um apart, 2 um being
the widest the layers allow) give R = 0.4 x 7.143 / 2 = 1.4 ohm and about 2.6
mV. Along the die's edges, up to 43 um lie beyond a rail's last bump row, and
there the current runs one way down M9, J R h^2 / 2, about 7 mV. The count per
bump pitch must be odd, so that each rail's straps pass under its own bump
centres with VSS halfway between VDD. The rest of the 21 mV is left to the
vias and straps down to the rails. For the logic, M7 keeps a pair of 0.544 um
straps every 16.2 um, and M5 and M6 a pair every 5.4 um. A register file draws
4.3 mA a rail on 281 um2, so it gets M5 every 1.08 um, M6 every 2.16 um and M7
every 4.32 um over it.

R15's sign-off put 117.2 mW on the same workload, register files included
(42.5 mW in the standard cells, 44.8 mW in the register files by their
typical Liberty view and 30 mW for the limits' 3 mW each), so the mesh keeps
about 26 mW in hand.

Sign-off judges the drop on the routed database with the bench's activity.
Before routing, ``make ir`` runs OpenROAD's solver on the placed design with
M8 and M9 at sign-off's 0.4 ohm a square, one global activity fitted to
112.96 mW of logic at TT and each register file at 3 mW (142.95 mW in all).
The mesh above replaced one with M8 and M9 straps every 16.2 um, on which
R08's routed database read VDD 3.66% and VSS 5.21%, worst at lane 1's
register files on the north edge, whose M4 rails the 5.4 um M5 straps
crossed only once or twice. Every figure below is an estimate, because the
register files' power rests on their typical-only view and the 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 10 10

   * - Grid, database and method
     - VDD worst drop
     - VSS worst drop
     - M6 tracks
     - M7 tracks
   * - 16.2 um mesh, clock tree database of f709b95 (R11's RTL), ``make ir``
     - 4.11%, lane 1 north, (49.3, 149.3)
     - 5.99%, lane 1 ``g_bank[0].window_macro``
     - 14.2%
     - 8.1%
   * - this mesh, the same database, ``make ir``
     - 2.13%, lane 1 north, (49.3, 149.3)
     - 1.93%, lane 0 ``g_bank[0].window_macro``
     - 14.9%
     - 8.7%
   * - this mesh, R15's placement, ``make ir``
     - 1.84%
     - 1.98%, lane 0 ``g_bank[0].window_macro``, (6.34, 18.72)
     - 14.9%
     - 8.7%
   * - this mesh, R15's routed database, sign-off
     - 1.54% (10.8 mV), lane 1 ``g_bank[1].window_macro`` write clock buffer, (36.77, 156.87)
     - 1.84% (12.9 mV), lane 0 ``g_bank[0].window_macro``, (6.34, 18.72)
     -
     -

M5 and the layers below lose no more tracks than with the earlier mesh
(M5 9.3%). Both worst points of R15's sign-off lie between the die edge and
the outermost bump row of their rail.

The clock enters at the north edge centre (``clk`` at x = 120.012 um). One
balanced tree a clock serves every flip-flop, port registers included, and no
useful skew is applied to port registers, which must sit within 5% of the
period or 30 ps of the mean clock arrival. The tree stage builds it in four
steps:

1. The register files' ``rclk`` and ``wclk`` pins are taken off the clock net,
   so that the tree builder does not give them a faster tree of their own.
2. Every clock gate whose registers spread over more than 60 um is cloned
   once for each 50 um bucket of them, at the bucket's centre, and the clones'
   shared enable and test-enable nets are buffered at once. In R08 one gate
   per lane's configuration copies drove leaf nets 190 um wide (170 ps of
   clock slew at TT against 60), and the clones' unbuffered enables reached
   877 ps of slew in R11.
3. The tree is built from ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` (LVT) on
   M4 to M7, with leaf clusters of at most 14 sinks within 30 um. R08's 20
   sinks within 40 um gave leaf nets of 62 to 80 ps at TT.
4. Each register file gets a clock buffer of its own beside it, fed from the
   net that drives the nearest ungated leaf buffer, so that it arrives with
   the leaves. Hung on a leaf net itself, it loaded that net to 106 ps in
   R08.

Hold is then repaired to 15 ps at both corners, again after global routing,
and the timing ECO on the extracted routed database repairs it to 10 ps, of
which R16 kept +6.3 ps after its reroute and R17 all but 0.2 ps at FF (see
Sizes and margins). The clock check reads these figures for ``clk`` on R15's
final database with its extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - R15, SS
     - R15, FF
     - Bound
   * - insertion
     - 313.5 to 384.7
     - 176.1 to 221.9
     - at most 450
   * - skew
     - 71.2
     - 45.8
     - at most 124
   * - port registers from their mean
     - 20.7
     - 13.6
     - at most 62

``ring_clk`` and the means are in the tre_engine integration notes.

Sizes and margins
-----------------

The setup figures use the SS corner at 0.63 V and 100 C. Cell delays are
estimates from the LVT Liberty tables (``SDFHx1`` clock to Q 69 ps at 20 ps
input slew and 2.9 fF, setup 40 ps; 29 ps clock to Q at the FF corner).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - Register-to-register ceiling
     - 1,241 - 37 (uncertainty) = 1,204 ps. Less 72 ps clock to Q with the 5% derate, 40 ps setup and about 15 ps of clock OCV on the uncommon tree leaves 1,077 ps, which is 1,026 ps at Liberty delay. The placement budget of 850 ps keeps 176 ps for routing, repair buffers and skew.
   * - Into a macro input
     - Macro setup 50 ps, 55 ps with the 10% derate: 1,204 - 72 - 55 - 15 = 1,062 ps, 1,011 ps at Liberty delay, less 85 ps of hold padding, leaves 926 ps. The budget is 750 ps.
   * - Macro hold padding
     - 55 ps macro hold + 8 ps uncertainty + 30 ps allowed skew of the macro clock pins, less 27 ps minimum clock to Q at the FF corner with the early derate, is 66 ps, or 70 ps of delay cells under the 5% early derate. 85 ps is budgeted.
   * - Macro read
     - 218 ps, 240 ps derated. 1,204 - 240 - 40 - 15 = 909 ps, 866 ps at Liberty delay, to reach the data register beside the pair.
   * - West-edge inputs
     - 1,241 - 807 - 37 = 397 ps. Less 40 ps setup and the 5% derate leaves 340 ps for the input buffer and the wire to a capture register within 20 um of the pin.
   * - ``ack*_ready`` output
     - 397 ps, less 72 ps clock to Q, leaves 310 ps at Liberty delay for the wire to the pin.
   * - ``rel_*`` outputs
     - 1,241 - 560 - 37 = 644 ps from the register clock pin to the east-edge pins.
   * - ``timebase`` and ``cmd_*``
     - 1,241 - 500 - 37 = 704 ps.
   * - Ring ports
     - 10,000 - 4,000 - 37 = 5,963 ps.
   * - Ack-to-release latency
     - 16 cycles, the limit, for a due flow without contention.
   * - Calendar capacity
     - At most 256 waiting grants per lane (one per flow, dead entries included) against 127 x 6 = 762 places outside the drain slot. An insert never fails.
   * - Spill distance
     - Passing a slot needs its six places full, and 255 other entries fill at most 42 slots, so a forward or backward spill moves a grant by at most 42 slots.
   * - ``scan_en`` tree
     - Liberty allows 320 ps of slew at every corner, and each level aims at about half of it at SS on the placement estimate (32 ohm and 0.17 fF per um of wire). A leaf ``BUFx8`` gives 1.5 ps per fF: 32 scan enable pins of 1.2 fF and at most 40 um of wire (7 fF) give about 70 ps, and the wire about 20 ps more at the far pin. A region ``BUFx8`` drives about 13 leaf inputs (11 fF) over a sixth of a strip. The root and strip ``BUFx12f`` (1.1 ps per fF) each drive one spine of up to 240 um (42 fF, 50 ps of distributed RC), about 130 ps at its far end. Feed pieces of 80 um add 18 ps of RC.
   * - Spare cells
     - 120 groups of 1.21 um2, and 60 ``SDFHx1`` of 0.36 um2, make 167.1 um2, about 1% of the standard-cell area.
   * - Reset length
     - 6 ``ring_clk`` cycles, 60 ns, 49 ``clk`` cycles (see Clocks, resets and modes).
   * - Register file derate
     - The macro has a typical view only, so its cell delays carry 0.90 early and 1.10 late in both mode SDCs, twice the cells' 5%. Every figure through a macro is an estimate.
   * - Hold margin
     - 10 ps at every corner on the extracted routed database, held by the timing ECO, for the 4 to 6 ps by which chip-level flat timing reads hold inside a block worse than the block alone. The tree and global-route stages repair to 15 ps on their parasitic estimates, but in R15 that came to +5.2 ps after global routing's legalization and incremental route and to +3.2 ps after detailed routing and extraction, so only a repair on the extracted database keeps the margin. In R16 the ECO repaired to 10 ps and kept +6.3 ps at FF after its reroute, and in R17 +8.2 ps at SS and +9.9 ps at FF, so the chip can count on 5 ps.

The plan put the block at about 34,000 logic cells, and the requirements
estimate 45,000 to 55,000 cells. The trial synthesis (the flow's synthesis
run on the first netlist, slow corner) gave 131,500 cells with 16,500
flip-flops, and 18,390 um2 of which 2,809 um2 are macros, well above both
figures. The flag array alone is about
19,500 cells in each lane, the calendar about 6,800 and the due set about
5,000. ``LANES`` stays 2 for the reasons given under Units and sizes. The
planned size was corrected to 150,000 cells at RTL freeze, of which the
synthesized netlist may hold 1.5 times, and the floorplan above is sized from
the frozen RTL's netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Cells
     - Area with macros (um2)
     - Run
   * - frozen RTL
     - 145,176
     - 19,957.7
     - R07, R08
   * - frozen RTL with the pacing change
     - 142,739
     - 19,667.6
     - R11
   * - registered search results
     - 148,860
     - 20,388.3
     - R12
   * - register copies
     - 150,170
     - 20,528.6
     - R13, main at f372fe5
   * - calendar changes, LVT only with ABC's area script (current RTL and flow)
     - 162,912
     - 21,165.2
     - R15

Cells are the synthesis report's, the ten macros included, and areas are as
each run recorded them. Synthesis counts the macros at their Liberty area and
the floorplan stage at their LEF area (2,809.0 um2), so areas taken from
different reports differ by up to 57 um2 (R15: 21,165.2 um2 in synthesis,
21,222.3 um2 in the floorplan). Sign-off's size check counts R15's netlist
as 162,902 cells without the macros and 150,215 without buffers and tie
cells, against its limit of 225,000.

Throughput
----------

A lane accepts one ack per cycle, 805.66 M acks/s, and never stalls, since
every ack takes exactly one slot in each stage and no command, regrant pass or
pop takes an ack slot. The merge releases one descriptor per cycle while any
lane head waits, so the release rate is 805.66 M/s while due flows wait. A
regrant pass needs a cycle in which the lane's port delivers no ack, so under
an ack in every cycle the regrant passes wait. This is a known weakness.

In R15's sign-off the bench measures 805.67 M acks/s for the slower lane,
805.67 M releases/s while due flows wait and a latency of 16 cycles on the
current RTL, the same as on the frozen RTL (R08), and every bench run also
passes on the synthesized and the final netlist.

Known weaknesses
----------------

* The engine has no retransmit timer. A flow whose lost segment is followed by
  no ack stops until it is closed.
* A retransmit request that finds a grant waiting in the calendar is sent with
  that grant, so the retransmission waits for the grant's slot, up to the
  horizon. A partial-ack retransmission carries one new segment and is paced.
* Regrant passes wait under an ack in every cycle.
* One ack releases at most eight segments, four by its own grant and four by
  the regrant pass that follows. A flow whose acks are stretched over more than
  eight segments sends fewer segments than its window allows.
* A change of ``mss``, the initial values or ``rtt_shift`` while flows are
  open can mix old and new values within one ack.
