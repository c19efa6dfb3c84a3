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
the cleared request fields (a read of ``id``). The interface allows the cut
access to be made or not, so a bench case written from it may not be able to
catch 12; whether the extra read can be seen at the ports was not settled.
The script also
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
kept, and 21 stays a survivor. A case for it must release the core reset
before the ring reset and send a request for this node into the last ring
edges of the ring reset.

We also checked by the same miter which other single uses of ``ring_rst``
in the node can be seen: the request register reset cannot (proved in
330.6 s), and the ``dropped``, ``waiting``, ``reply_pending`` and output
register resets can.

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
   * - Survivors
     - 3, 11, 12, 21, 99, 105, 109
     - 3, 12, 21, 98, 109
   * - Mutants caught (all, control)
     - passes the bars
     - 27 of 30, 18 of 20
   * - Lines, branches covered
     - 100%, 99.4% (R08)
     - 99.8%, 99.2%
   * - Bench figures (ack rate, release rate, latency)
     - 805.67 M/s, 805.67 M/s, 16 cycles
     - 805.67 M/s, 805.67 M/s, 16 cycles
   * - RTL simulation time of all runs
     - not recorded
     - 19.4 s against 40 s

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
