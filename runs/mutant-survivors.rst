Mutant survivors of the calendar and the flow flags
===================================================

The mutants check passed its bars on the RTL of 414bb0c but left survivors in
the calendar's pop side, its backward spill search and the flow flags. We
added directed cases to the bench for each of them. The RTL is unchanged.
Each case was first shown failing on a copy of the repository with the
mutation applied by hand (outside the worktree, assertions off, as the check
simulates) and passing on the design.

Drain slot inserts (mutants 99 and 105)
---------------------------------------

An insert is chosen against the drain slot of its cycle, so it can only be
written into the drain slot's copy when D moves onto the chosen slot at the
edge of the choice. The head of that copy is then picked among the copy's
oldest entry and the write, and 99 and 105 let the write win in the cycle
after, with the head held (99, lane 0) or taken (105, lane 1). The old bench
never wrote into a copy that still held entries, so both passed it.

The new calendar cases put flows a and b into slot s, flow y into s - 1,
and schedule c against D = s - 1 at the edge j at which the lane's time
enters s. With the open of flow x taking effect at j, the due set wins the
next pop after y's calendar pop, so the copy keeps its head for a cycle;
without x, the head a is taken in that cycle. The bench checks that a, b and
c leave from slot s in insertion order, for both lanes and two offsets of c.
On the hand-made mutants the order came out as c, a, b (99) and a, c, b
(105).

Backward spills (mutant 11)
---------------------------

The backward search starts at the horizon slot h = D + 127 and returns its
result one-hot. Mutant 11 inverts bit 2 of the group constant of one of the
16 groups in lane 1's start-group decode, so a spill whose free slot lies in
h's own group is counted into a slot 32 places away. The old calendar run
made one backward spill per lane, and by hand the mutation was caught only
for groups 3 and 7 of the 16.

The new cases use seven flows per lane with a round trip of 500,000 ticks,
so that every grant clamps to h. They jump the time base so that h lies in
each of the 16 groups at place 1 to 7, and once at place 0, where the free
slot is in the group below. Six grants must leave from d + 127 and the
seventh from d + 126, and each lane must count 17 backward spills. Every one
of the 16 hand-made variants fails.

Grant size at an open (mutant 109)
----------------------------------

Mutant 109 removes the open's write of flow 251's grant size in lane 0. By
hand, holding bit 1 of the old size passed the old bench, because every
flow's last grant before its reopen there was four segments. The commands
run now reopens every flow of both lanes after a last grant of two segments
and again after one of four, and expects one segment from each open. Every
bit held by hand fails it.

The check's own mutant 109 is a different change. Its mutated netlist
(``mutants/mutated.v`` of the run below) keeps the open's write of 1 and
drops ``!open_hit[251]`` from the enable of the grant's write, which comes
after it and so wins. The two writes can only meet when an open and a grant
name flow 251 in the same cycle. The command unit opens a flow only when its
registered open flag is clear, and a grant write needs the flag set, so they
never meet. ``tests/prove_mutant109_open_grant.ys`` shows this on the command
unit joined to lane 0's flags as in the design
(``tests/cases/flags_commands.sv``), with every other flag input free. ABC's
``pdr`` proves the miter from a start of zeros in 0.1 s after ``scorr``. The
same script fails on a hand-made mutant that holds flow 251's size at an
open (counterexample in frame 11).

Window saturation and the ring crossing
---------------------------------------

Mutant 3 inverts bit 19 of the saturation value of the partial-ack window.
The window is flight + M, where flight is cleared to 0 from 2^19 up and M is
at most 16383, so the sum never reaches 2^20 and the saturation value is
never selected. ``tests/prove_mutant2_window_max.ys`` shows this by induction
on ``tre_lane`` (29,050 equivalence points proved, none left). Its reads
now skip assertions, because the named assertions inside loops that the RTL
gained since the proof was written stop ``read_slang``. The proof has not
been shown failing on an observable mutant.

Mutants 12 and 98 act on the core side of the ring crossing. In the check's
netlist, 98 removes the reset of the second stage of the bridge's request
synchronizer, and 12 ties the bridge's whole ``handshake_clear`` to 0, so
that none of its five flops (both synchronizer stages, ``request_taken``,
``access_valid``, ``response_toggle``) is cleared by either reset. A reset
shorter than the specification's minimum shows 98, so a proof must hold the
resets to a minimum length. ``tests/prove_mutant98_request_sync.ys``
takes the crossing out of ``tre_engine`` (ring node, bridge, the four reset
synchronizers and the registers; the lanes, merge, command unit and time
base are cut out and their signals into the registers are free inputs) and
compares it with each mutant in ``tests/cases/ring_crossing_miter.sv``. That
file runs both clocks on the formal global clock, with ``clk`` regular and
``ring_clk`` free, and holds the inputs to two rules weaker than the
interface's:

* at least 2 rising edges of ``clk`` between two of ``ring_clk`` (8 in
  the design), and
* each reset low across at least one rising edge of ``ring_clk`` (6
  cycles in the specification).

From the first step that breaks a rule nothing is compared. Every output of
the cut is compared in every step: ``ring_out``, the core reset and every
configuration copy. Both designs start from zeros. Note that the proof takes
zero-delay sampling, so two edges in one step see each other's old values,
and metastability is not modelled.

ABC's ``pdr`` proved mutant 98 in 743.9 s, and the script peaked at 316 MB.
It also proved a narrower form of 12 that we had guessed from its
description (the first synchronizer stage without its reset, 433.7 s). The
check's own mutant 12 is not unobservable: with the same miter and rules
ABC finds a counterexample in frame 25, so 12 stays a survivor. In that
trace a ring reset begins while the core side is taking a request. The
mutant still makes the access, which changes a configuration copy, and
after the reset its stale ``request_taken`` starts one more access with
the cleared request fields (a read of ``id``). Whether that can be seen at
the ports is settled below, under the specification's clocks. The script also
fails on a bridge whose response toggle keeps its value through a reset
(frame 46), and on the first-stage mutant with the reset rule set to zero
edges (frame 23). Without the clock rule, a ring clock faster than ``clk``
gives a counterexample in frame 17.

Mutant 21 ties off ``ring_rst`` in the ring node's ``handshake_clear`` only
(``ring_rst || core_in_reset``). Its other resets, the output register's
among them, still act, which is why it passes the ring reset cases that fail
a full tie-off. It is observable: the crossing miter above gives a
counterexample in frame 27, in which the core reset ends before the ring
reset, the node flips its request toggle at a ring edge where ``ring_rst``
is still asserted, and a later request is answered early with another
access's data. We tried bench cases for a request at the second and third
ring edge after a ring reset and for a response pending at a ring reset.
They pass on the design and on this mutant applied by hand, so they were not
kept.

We also checked by the same miter which other single uses of ``ring_rst``
in the node can be seen: the request register reset cannot (proved in
330.6 s), and the ``dropped``, ``waiting``, ``reply_pending`` and output
register resets can.

Mutants 12 and 21 at the specification's clocks
-----------------------------------------------

We applied both mutations by hand to copies of the repository: 12 sets the
bridge's ``handshake_clear`` to 0, which clears none of its five flops, and
21 leaves the node's ``handshake_clear`` as ``core_in_reset`` alone. The
crossing miter was built for each as in
``tests/prove_mutant98_request_sync.ys``, and once more with ``test_mode``
tied to 0. The miter leaves ``test_mode`` free, and the shortest trace for
12 sets it to 1, which opens the configuration copies' clock gate in every
cycle. ABC's ``bmc3`` fails each mutant in frame 21 either way, and ``pdr``
fails 12 in frame 25 (19.1 s), as before. We replayed the traces with
``test_mode`` at 0 in Yosys ``sim``. A step is half a ``clk`` period, and a
ring edge takes the frame of the step before it.

.. list-table:: Mutant 12, shortest trace
   :header-rows: 1

   * - Step
     - Event
   * - 0 to 3
     - Both resets low across the ring edge of step 0, ``ring_rst_n`` released in step 2 and ``rst_n`` in step 3
   * - 12
     - The node takes a write of 0 to ``rtt_shift`` and flips its request toggle
   * - 16
     - ``ring_rst_n`` falls. The design's core side, which has had only the ``clk`` edges of steps 13 and 15, is cleared before it takes the request
   * - 17
     - The mutant's core side makes the write
   * - 21
     - ``cfg_rtt_shift`` is 0 in the mutant and 10 in the design

.. list-table:: Mutant 21, shortest trace
   :header-rows: 1

   * - Step
     - Event
   * - 0 to 4
     - Both resets low across the ring edge of step 0, ``rst_n`` released in step 3 and ``ring_rst_n`` in step 4
   * - 12
     - The node's ``ring_rst`` is still asserted and ``core_in_reset`` is clear. A write of ``rtt_shift`` for this node is lost in the design, and the mutant flips its request toggle
   * - 16
     - A write of ``slot_shift`` for this node. The design flips its toggle to 1, the mutant flips it back to 0 and starts waiting
   * - 17
     - The mutant's core side, which has seen the toggle of step 12 only now, takes the fields of step 16 and writes ``slot_shift``
   * - 21
     - ``cfg_slot_shift`` differs, because the design makes its write two ``clk`` cycles later. The mutant's node finds its response toggle equal to its request toggle and completes the access early

Both traces need the miter's weak rules, resets that are low across a single
ring edge and only two ``clk`` edges between two ring edges. At the
specification's clocks at least 8 ``clk`` edges fall between two ring
edges. The core side makes an access and toggles its response within 4
``clk`` edges (5 ns) of a toggle, so it has always finished before the next
ring edge.

For 21 the new case at the end of ``test=ring`` sends a read with hop count
1 at the first ring edge after ``ring_rst_n`` rises, a write of
``init_cwnd`` for this node at the second, which is the last edge that loses
its frame, and a read of ``mss`` at the third. It expects exactly one frame
back, the read of ``mss`` with its own value, and then reads ``init_cwnd``
to check that the write was lost. It runs with the ring reset alone and
with a core reset that starts with the ring reset and ends four ring cycles
before it. On the mutant the lost write flips the toggle, the core side
makes a read of ``id`` with the cleared request fields, and the read of
``mss`` completes one ring edge after it starts. By then the core side has
already made that read, so the response carries the right data. It left at
ring cycle 781 on the mutant (from a debug copy of the bench, with some
columns left out):

.. code-block:: text

   7788713 e rst=0 in=1 400100000000 tog=1 seen=0 wait=0 rp=0 out=0
   7798713 e rst=0 in=0 000000000000 tog=0 seen=0 wait=1 rp=0 out=0
   7808713 e rst=0 in=0 000000000000 tog=0 seen=1 wait=0 rp=1 out=0
   7818713 e rst=0 in=0 000000000000 tog=0 seen=0 wait=0 rp=0 out=1 c001000004b0

An ordinary read in the same run leaves four ring edges after it is
taken, so the mutant answers two ring cycles early. We did not measure this
case's cycle on the design. The interface sets
only an upper bound of 8 ring cycles on the response, so the bench cannot
fail this without testing the implementation. The case passes on the design
and on mutant 21. It fails on a node whose ``waiting`` flag ignores the
ring reset, where the read of ``mss`` is answered with status 2 and a
response with a cleared index and old data comes out. We kept it because no other case sends a request
for this node into the last lost edge.

For 12 the node clears its request toggle and its request fields at the same
ring edge, so the extra access that the stale ``request_taken`` starts is
always a read of ``id``, which changes nothing. After a core reset alone the
node keeps its request fields, but it clears its toggle at the first ring
edge of the reset. The core side follows within 4 ``clk`` edges, and the
registers ignore every access while ``rst`` is asserted, so the repeated
access is lost inside the 60 ns reset. After either reset both toggles are
0, as in the design. What remains is the access that a ring reset cuts: the
design can drop it and the mutant makes it, and the interface allows both
("The access may or may not have been made"). The updated ``test=ring`` and
``test=resets`` pass on mutant 12 with the check's options (assertions off,
flops started at all ones). Mutant 12 therefore stays a survivor that the
ports cannot show.

Results
-------

The run of this record (``--out build/signoff/m1``, on this branch's RTL
and on the bench with the two ring reset cases that were later dropped)
passed lock, design, coverage (499 s) and bench (514 s) with ack rate
805.67 M/s, release rate 805.67 M/s and latency 16 cycles. Its mutants
verdict had not come in when this record was written, and the function
checks were not run a second time. The mutation of each survivor was read
from its ``mutants/mutated.v``, where mutant N is switched on by bit N of
``signoff_select``.

From ``signoff run signoff/tre_engine.toml --only
lock,design,bench,coverage,mutants -j 2`` on the new bench (PARTIAL, every
run check passed):

.. list-table::
   :header-rows: 1

   * - Item
     - 414bb0c
     - new bench
     - ring release case
   * - Survivors
     - 3, 11, 12, 21, 99, 105, 109
     - 3, 12, 21, 98, 109
     - not run
   * - Mutants caught (all, control)
     - passes the bars
     - 27 of 30, 18 of 20
     - not run
   * - Lines, branches covered
     - 100%, 99.4% (R08)
     - 99.8%, 99.2%
     - passed, figures not recorded
   * - Bench figures (ack rate, release rate, latency)
     - 805.67 M/s, 805.67 M/s, 16 cycles
     - 805.67 M/s, 805.67 M/s, 16 cycles
     - 805.67 M/s, 805.67 M/s, 16 cycles
   * - RTL simulation time of all runs
     - not recorded
     - 19.4 s against 40 s
     - 21.5 s against 40 s

The survivor list of 414bb0c is the check's list for that RTL. Our own run of
it was stopped by the kernel's out-of-memory killer before its verdict, so
the left column was not reproduced here. Mutant 98 is new in this draw and
belongs with 12. The check also noted that it tried no survivor for
equivalence, nor for changes that no output uses, because its Yosys runs
were killed (exit -9) for lack of memory on the shared machine. A proof
could therefore still replace some of the five survivors.

The new cases run inside the existing runs, because the check allows at most
twelve bench runs: the drain slot and backward spill cases in
``test=calendar``, the open sizes in ``test=commands`` and the ring reset
cases at the end of ``test=ring``. The first three can also be run alone as
``+test=drain_insert``, ``+test=backward_spill`` or ``+test=open_size``. The
calendar run grew from 18 to 26 us of simulated time, the commands run from
17 to 35 us and the ring run from 7 to 8 us.

The ring release case ran in ``signoff run signoff/tre_engine.toml --only
lock,design,bench,coverage,mutants -j 2 --out build/signoff/mut2`` on
0f0a1d8. Lock, design, bench (505 s) and coverage (511 s) passed. We stopped
the run in its mutants check, because a routing job on the same machine
needed nearly all of its memory, so that column has no survivors and no
report with the coverage figures. The case adds about 0.8 us to the ring
run, which still ends at 8 us.
