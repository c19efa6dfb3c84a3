Design review
=============

The architecture plan was read against the requirements and broken with worked
cases before design work started, and the changed architecture was read again
in the same way. Every fault below was shown with a concrete case. The fixes
are part of the specification (tre_engine specification and tre_engine
interface), and each row names the testbench run or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two acks of one flow arrive in consecutive cycles and both have window room. The second read the pending flag before the first had granted, so both granted, one grant size was kept, send end moved by five segments while two were released, and the flow stalled for good.
     - high
     - Pending is tested and set in the cycle-6 grant loop, which forwards pending and send end from the ack one place ahead.
     - test=spacing, test=model
   * - R2
     - A grant was inserted into a slot one cycle after the pop side had prefetched it. The prefetched copy lacked the entry, so the flow stayed pending for good. An insert on the prefetch edge read X.
     - high
     - Inserts go into every copy of their slot on the pop side, a same-word read takes the write data, and the prefetch restarts when an insert lands in a slot it skipped.
     - test=calendar
   * - R3
     - With both lanes making due grants every cycle the drain slot filled, due grants spilled into later slots and waited up to a slot width. A long interval clamped at the horizon wrapped into the drain slot on the seventh grant and went out at once.
     - high
     - Due grants go to a per-lane due set. A forward spill stops at the horizon and then spills backward. Clamps and backward spills are counted and their pacing error is specified.
     - test=calendar, test=workload
   * - R4
     - A ring reset alone with both toggles at 1 made the core execute a write of reset data, and a core reset alone made the ring see a lost write as done.
     - high
     - Each reset is synchronized into the other domain, both ends of the handshake are held clear while either is in reset, an outstanding access is dropped and flagged, and both resets last at least 6 ``ring_clk`` cycles.
     - test=resets, test=ring
   * - R5
     - A flow idle for 3 s on a 1 ns time base compared its old next send as 1.29 s in the future, and a recovery point left in the next-send field was read as a time.
     - high
     - A 2-bit age per flow advances on bit 30 of the time base, and an aged or stale next send is replaced by now.
     - test=timebase, test=newreno
   * - R6
     - The cycle-5 window loop held the congestion-avoidance increment and, at recovery entry, the previous ack's grant: 915 ps and 1,765 ps against 850 ps.
     - high
     - Only compare, select and one 20-bit add stay in the loop. The increment is prepared in cycle 4 with a lookahead of the ack ahead, and the window rules use the flight of released data.
     - the placement run's timing report, test=newreno, test=spacing
   * - R7
     - The cycle-12 insert (slot number, find-first with wrap, count, mask decode) came to about 1,040 ps against 1,015 ps before wire and hold padding.
     - high
     - Slot numbers are formed in cycle 11, the count and full-bit loop closes in cycle 12 and the masked write is made from registers in cycle 13.
     - the placement run's timing report
   * - R8
     - Every command took an ack slot, so a workload of 10-ack connections gave 671 M acks/s against 805.66 M.
     - medium
     - Commands never take an ack slot and ``cmd_ready`` holds a command that must wait.
     - test=commands, test=workload
   * - R9
     - The RTT word lands in cycle 12, so a read in cycle 2 missed up to ten earlier acks, and window-style forwarding lost an RTT sample and an interval.
     - medium
     - Each lane keeps a history of the last ten RTT results and forwards from it.
     - test=spacing
   * - R10
     - Each macro input needs about 85 ps of hold padding at the fast corner, which the cycle-6 write path could not afford.
     - medium
     - Write data is registered beside each macro pair and written one cycle later. Paths into macros are budgeted at 750 ps.
     - the placement run's timing report
   * - R11
     - A row of four macros with 12 um gaps, starting from a 20 um strip, ended 31 um past the centre, and its gaps were too narrow for tap rows.
     - medium
     - The row starts at the west core corner with 14 um channels, and ack capture sits in the band between the row and the centre line.
     - the floorplan check in CI
   * - R12
     - A flow closed while its grant waited and was reopened. The old entry was released as the new connection's grant and the flight wrapped to about 2^20 bytes.
     - medium
     - First fixed with a generation bit per flow. The generation bit was replaced by the queued and dead flags of C4.
     - test=commands

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A flow with cwnd = 64 segments, all in flight, gets one ack per 8 segments. Each ack frees 8 segments and grants at most 4, and nothing else grants, so after a few round trips 4 segments are in flight and 60 segments of window stay unused.
     - high
     - Partly fixed. Each ack records up to four segments of room beyond its grant as spare, a released grant sets the flow's regrant flag, and an idle ack cycle runs a grant-only regrant pass that grants the spare segments. One ack therefore releases at most eight segments. Acks stretched over more than eight segments still lose rate, and that part stays open.
     - test=regrant, test=model; more than eight segments per ack open
   * - C2
     - A lost segment stops a flow for good. The third duplicate sets cwnd below the flight, later duplicates grant only new data, and no descriptor asks for a retransmission.
     - high
     - The third duplicate and each partial ack make a retransmit request, which the descriptor carries in bit 12. A retransmit timer is not built, so a flow whose lost segment is followed by no ack still stops. That case stays open.
     - test=newreno, test=model; timeout open
   * - C3
     - An ack already in the pipeline when its flow is closed and reopened writes the old cwnd, send end, srtt and next send over the new connection's state.
     - high
     - An open waits until no ack of the flow is past lookup, and every effect stage checks that the flow is open.
     - test=commands
   * - C4
     - With a one-bit generation, close, open, close, open lets a dead calendar entry match the latest connection.
     - high
     - Queued and dead flags replace the generation. A flow has at most one calendar entry, and the grants of a flow whose old entry is dead go to the due set.
     - test=commands
   * - C5
     - Pacing stops for a whole round trip after every ECN mark or loss, because the next-send field holds the recovery point.
     - medium
     - The field holds a 20-bit recovery point and a 12-bit next-send slot in RECOVERY and CWR, and pacing continues in slots.
     - test=newreno, test=model
   * - C6
     - Sustained acks to one bank block an open, and with it the whole command port, for as long as they last.
     - medium
     - An open writes no macro. It sets ``new`` and a one-segment due grant, and the first ack initializes the flow.
     - test=commands, test=workload

Cases found while writing the specification
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In the C1 case, the regrant pass must compute the flight, but the flight is send end minus the ack sequence and a pass has no ack. The per-flow words hold no acknowledged sequence.
     - high
     - First fixed with una, a copy of the flow's last ack sequence in the flags. It was replaced by the 3-bit spare count that each ack records, which the pass grants without computing a flight (see C1).
     - test=regrant, test=model
   * - S2
     - An open gets a one-segment grant, its release sets regrant, and the pass reads window words that no ack has written (X after reset, or the previous connection's cwnd and send end) and may grant from them.
     - high
     - A pass for a flow with ``new`` = 1 makes no grant.
     - test=commands, test=model
   * - S3
     - The due and clamp decision on a 16-bit slot difference wraps for a grant more than 2^15 slots ahead. With W = 0 and a 40,000-tick interval the grant reads as in the past and is released at once instead of clamped.
     - medium
     - Not built as written. The 16-bit difference was kept, and its sign is taken from bit 15, or from bit 31 - W when W is above 16. A grant must stay less than 2^15 slots ahead of the drain slot, which the interface states as an operating limit. The W = 0 case above is outside that limit.
     - test=calendar; beyond the limit open
   * - S4
     - The drain slot has no defined start. After a core reset with the time base near 2^31 and W = 8, it would need 2^23 cycles to catch up, and meanwhile every grant is clamped and its slot time is wrong.
     - medium
     - While the calendar holds no entry, the drain slot follows the time base directly.
     - test=resets, test=timebase
   * - S5
     - An open waits only for acks. A regrant pass of the old connection that is past lookup when the flow is closed and reopened grants from the old window at its grant step, because the flow is open again by then.
     - medium
     - Regrant passes count as acks of the flow for the open's wait.
     - test=commands
   * - S6
     - ``status[0]`` was to be set in the core when a core reset drops an access, but the same core reset clears the register, so the bit could never be read as 1.
     - low
     - The ring node remembers the drop and carries it into the core with its next request.
     - test=resets, test=ring

Cases found by the testbench
----------------------------

The first runs of the testbench found these faults. Each row gives the change
that followed and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Ack ready was a synchronous flop behind an extra stage. It stayed 1 on the first edge of a core reset, so an ack could be taken there and lost, and after reset it rose one cycle after ``cmd_ready``, so the first transfer at edge e4 found it at 0.
     - high
     - Ack ready is cleared asynchronously by the synchronized core reset, as ``cmd_ready`` is, and rises with it after edge e3.
     - test=resets, and the ready check after reset in every run
   * - B2
     - The acks-accepted counter counted only acks of open flows, and the retransmit counter missed requests that only marked a waiting grant. Both disagreed with the register table.
     - medium
     - "Acks accepted" counts every transfer on the port, and "retransmit requests" counts every request at the grant step of an open flow, marks included.
     - test=regrant, test=calendar (counter reads)
   * - B3
     - At the time-base wrap the drain slot, a 32-bit count, was compared with a slot number of 32 - W bits. Once the count passed the last slot number it never advanced again, and a queued grant waited for good.
     - high
     - Slot numbers are compared modulo 2^(32 - W). The drain slot's start time is compared with the start of now's slot modulo 2^32, and the due test takes its sign from bit 15 or from bit 31 - W.
     - test=timebase
   * - B4
     - The interface put the stamp at the time base of edge r - 7 and the grant step's view at pops captured by edge k + 8, one edge off the design in both. It left the drain slot's timing open, so the model released an open made one cycle before a slot boundary with the slot time of the earlier slot while the design used the later one, and the model's regrant pass computed room from una while the design grants spare.
     - medium
     - The interface defines the timing as built: stamp at edge r - 6, pops at or before edge k + 3 seen, the drain slot following the time base of edge j - 2, commands taking effect at edge c + 3 and the spare rule of the regrant pass. The model follows the same rules and its vectors were generated again.
     - test=model, test=latency, test=regrant
   * - B5
     - The testbench took the descriptor that ``rel_data`` still showed in the cycle after a release, with ``rel_valid`` at 0, for a fault. The interface did not say plainly what ``rel_data`` carries between descriptors, and at the first edge of a core reset a descriptor in the merge is loaded with ``rel_valid`` at 0.
     - low
     - The interface states that ``rel_data`` holds the last descriptor while ``rel_valid`` is 0, with that one exception at a core reset.
     - the release check in every run, test=resets
   * - B6
     - Found while writing the timing rules, and rated again for release 1.1. A flow has a segment lost and its grant waits in the due set or the calendar. The third duplicate is accepted at edge k and its grant step marks the waiting grant, but the mark reaches the flags at edge k + 6, and the pop side forwards only the stage-6 mark. A grant popped at edge k + 4 or k + 5 leaves without bit 12, so the request is counted and lost. Later duplicates make no further request, no partial ack comes while the hole stays, and the engine has no retransmit timer, so the flow stalls until it is closed.
     - high
     - Release 1.0: none, listed as a weakness. Release 1.1: a head loaded at the last edge takes the mark of stage 5 (pop at k + 4) or stage 6 (pop at k + 5) when the flows match, on the lane's head output to the merge and in the head register. Laid out in R19.
     - Release 1.1's bench: the release check in every run compares bit 12 with the 1.1 rule, and test=newreno and test=reopen hold directed cases for pops at k + 3 to k + 6 on both lanes and both sources, merge holds, two marking acks, and closes and reopens round the pop. Each fails on the 1.0 RTL.
   * - B7
     - Found by reading the calendar and flag logic. A flow is closed while it has a grant in the calendar, reopened, given a new calendar entry, and closed again before the first entry drains. The first entry pops as dead and clears both the dead and the queued flag, so the second close does not mark the second entry dead, and it is later released for a closed flow. The statement that a flow has at most one calendar entry does not hold in this case.
     - medium
     - None. The second calendar entry cannot be made: while ``dead`` is 1, every grant of the flow goes to the due set (interface, Due or calendar), so no later entry exists when the dead one pops. The case holds only in a design that lets such a grant into the calendar.
     - test=reopen, which sweeps the new grant across the old entry's pop and passes on the frozen RTL; with the due-set rule for dead flows removed it fails. The due set's assertion ``dead_never_queued`` checks the rule in every cycle of every run.

Review of the retransmit mark change
------------------------------------

The change of release 1.1 for row B6 was read against the requirements, the
interface with its 1.1 rule and the changed RTL before it was laid out.
The cases of the bench list below were worked cycle by cycle through the patched
RTL, and a short directed simulation of the whole engine was run on the frozen
and the patched RTL. It showed bit 12 lost for pops at k + 4 and k + 5 on the
frozen RTL and set on the patched one. No functional fault was found in pops at
k + 2 to k + 8 on both lanes and both sources, one-cycle merge holds, two
marking acks in consecutive cycles, a held head of an earlier pop, closes
taking effect at k + 4, k + 5 and k + 6, a reopen, regrant passes, dead entries,
resets round the pop, the retransmit counter, and the flag that a late mark
leaves set with no grant waiting. Holds of two or more cycles, the open's grant,
the CWR case and ``LANES`` = 1 were worked on paper only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Risk, not shown as a fault. The pop into the head register was among the worst setup groups of earlier runs (head_retx, -320 ps in R08). An RTL that gives head_retx a second enable term can let synthesis put one more gate on the pop_retx and head_load paths.
     - medium
     - The RTL feeds the mark only into the hold branch of head_retx's next state and into the merge's input, and leaves its pop_retx and load branches as they were.
     - R20's final database at SS: worst setup into head_retx +10.1 ps (lane 0) and +57.6 ps (lane 1), on the flow's extraction (run record R20, section Paths of the design review's timing rows)
   * - M2
     - Risk, not shown as a fault. stage_flow[5] feeds the lookup's same-flow compare inside the lane pipeline. A 90 um branch to the pop side on that net slows its local loads.
     - medium
     - Left to placement and repair in the new layout.
     - R20's final database at SS: worst setup through the stage_flow[5] outputs +583.9 ps (lane 0) and +526.5 ps (lane 1), on the flow's extraction (run record R20, section Paths of the design review's timing rows)
   * - M3
     - The 1.1 rule's sentence on closes could be read as giving the mark to a grant popped at k + 4 when the close takes effect at k + 4. No mark is made then, because the ack's grant step sees the flow closed.
     - low
     - The interface states that a close at or before k + 4 stops the mark, and one at k + 5 or later leaves it on a grant popped at or before the close.
     - test=reopen, close cases at k + 4 and k + 5
   * - M4
     - A different form was proposed: leave head_retx as frozen and add a second flip-flop that holds a late mark while the head waits. It costs one more flip-flop per lane and has not been simulated.
     - low
     - Not taken. The change as built (M1) already leaves the pop's paths as they were.
     - none

