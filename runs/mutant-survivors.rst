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

The check's own mutant 109 still survives. Its run of the new cases shows
every open of flow 251 releasing one segment, so the change that it makes
is not the one we applied by hand. The same process writes the flow's spare
room, and a spare value left from the previous connection cannot be seen:
a regrant pass needs the flow open and not new, and the first ack after the
open rewrites spare in its grant step before any pass can read it. We have
not confirmed that this is where the mutation acts, so 109 stays listed.

Survivors left as unobservable
------------------------------

Mutant 3 inverts bit 19 of the saturation value of the partial-ack window.
The window is flight + M, where flight is cleared to 0 from 2^19 up and M is
at most 16383, so the sum never reaches 2^20 and the saturation value is
never selected. ``tests/prove_mutant2_window_max.ys`` shows this by induction
on ``tre_lane`` (29,050 equivalence points proved, none left). Its reads
now skip assertions, because the named assertions inside loops that the RTL
gained since the proof was written stop ``read_slang``. The proof has not
been shown failing on an observable mutant.

Mutants 12 and 98 remove the reset of the core side's request synchronizer
in the ring bridge. While either domain is in reset, the ring node clears its
request toggle at its next ``ring_clk`` edge, and the two synchronizer flops
copy the cleared toggle within two more ``clk`` edges. That is at most about
10 ``clk`` cycles after the reset starts, against the specification's minimum
of 49 ``clk`` cycles (60 ns), so every legal reset leaves the synchronizer
clear whether or not it is reset. The same change made by hand passes the
resets and ring runs. No proof was attempted, because it would have to model
both clocks and the reset length.

Mutant 21 ties off the ring reset of the ring node. The ring run now sends
frames into a ring reset and checks that nothing comes out, and that a ring
reset forgets a dropped access (``status`` reads 0 afterwards, where without
the ring reset it reads 1). Tying the node's reset to 0 by hand fails these
cases and also the existing resets run (``ring_out_valid`` high during the
ring reset). The check's mutant 21 survived the resets run before these
cases were added and survives them too, so it changes less than our
hand-made version, and we do not know what part of the node it leaves
unreset.

Results
-------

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
