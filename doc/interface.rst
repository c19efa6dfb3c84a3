tre_engine interface
====================

The TCP replay engine takes acknowledgments on two ack lanes, keeps NewReno,
RTT and pacing state for 512 flows, turns window room into paced grants of one
to four segments and releases one grant descriptor per cycle at most to the
trace transmitter. Flows are opened and closed on a command port, and
configuration and counters are reached over a register ring on a separate
100 MHz clock. This document gives everything that can be seen at the ports
and registers. The testbench and the reference model are written from it, so
every rule below is exact unless it says that an order is free.

Flow IDs are 9 bits. Bit 8 is the lane, so lane 0 owns flows 0 to 255 and
lane 1 owns flows 256 to 511. Sequence arithmetic is modulo 2^20 and time
arithmetic modulo 2^32 throughout. "x is ahead of y" on sequences means
(x - y) mod 2^20 < 2^19, and likewise on times with 2^32 and 2^31.

Ports
-----

All outputs come straight from flip-flops and all data inputs go straight into
port registers. Edge budgets are those of the signoff limits (Fluorspar-TRE
Block Implementation Specification, Clocks, modes, interfaces).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2412 ns (805.66 MHz); 10 ns in scan shift
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk``
     - Scan chains, stitched by the flow; ``scan_out`` is 0 in RTL
   * - ``ack0_valid``, ``ack0_ready``
     - in, out
     - 1
     - ``clk``
     - Lane 0 ack handshake (west edge)
   * - ``ack0_data``
     - in
     - 96
     - ``clk``
     - Lane 0 ack word
   * - ``ack1_valid``, ``ack1_ready``, ``ack1_data``
     - in, out, in
     - 1, 1, 96
     - ``clk``
     - Lane 1 ack port; ``ack1_ready`` is held 0 when ``LANES`` = 1
   * - ``rel_valid``
     - out
     - 1
     - ``clk``
     - Descriptor valid (east edge), no back-pressure
   * - ``rel_data``
     - out
     - 96
     - ``clk``
     - Release descriptor
   * - ``timebase``
     - in
     - 32
     - ``clk``
     - Free-running time base (east edge), in ticks
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - ``clk``
     - Command handshake (north edge)
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - Command word
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - Register ring in (north edge)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - Register ring out (north edge)

A transfer on the ack and command ports takes place at a rising ``clk`` edge
at which both valid and ready are 1. The release port and the ring have no
handshake.

Ack port
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - ``flow``
     - Flow ID. Bit 8 must equal the port's lane, else the ack is dropped and counted.
   * - [9]
     - ``ece``
     - ECN echo
   * - [10]
     - ``dup``
     - Duplicate ack
   * - [31:11]
     -
     - Reserved, ignored
   * - [63:32]
     - ``seq``
     - Cumulative ack sequence in bytes. Only the low 20 bits ([51:32]) are used.
   * - [95:64]
     - ``echo``
     - Echoed time stamp, in time-base ticks

``ack0_ready`` and ``ack1_ready`` are 0 during core reset and in the first
cycle after it, and 1 at all other times. A lane never stalls, so a sender may
keep ``ack*_valid`` high every cycle. With ``rst_n`` rising at least 100 ps
before a ``clk`` edge e1, ready is 1 after edge e3 and the first transfer can
take place at edge e4.

Release port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - ``flow``
     - Flow ID, lane bit included
   * - [11:9]
     - ``segments``
     - New segments to send, 0 to 4
   * - [12]
     - ``retransmit``
     - Also resend the first unacknowledged segment
   * - [13]
     - ``lane``
     - Lane that scheduled the grant (equals ``flow[8]``)
   * - [15:14]
     -
     - 0
   * - [31:16]
     - ``sequence``
     - Release sequence number, 0 for the first descriptor after core reset, +1 per descriptor, wraps at 2^16
   * - [63:32]
     - ``stamp``
     - Release time stamp, the lane's ``now`` in the cycle the grant was popped
   * - [95:64]
     - ``slot_time``
     - Scheduled slot time, (D << W) mod 2^32 for the drain slot D from which the grant was popped

A descriptor is present in a cycle when ``rel_valid`` is 1. In other cycles
``rel_data`` holds the last descriptor, and before the first one after reset it
is undefined. A descriptor never carries zero segments without the retransmit
bit. For a descriptor captured by the receiver at edge r that did not wait in
the lane merge, ``stamp`` equals the ``timebase`` value sampled at edge r - 7.
A descriptor that waited w cycles in the merge carries the stamp of its pop, so
it equals the value sampled at edge r - 7 - w.

Command port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - ``flow``
     - Flow ID
   * - [11:9]
     -
     - Reserved, ignored
   * - [13:12]
     - ``opcode``
     - 1 open, 2 close. Codes 0 and 3 are ignored and counted as command errors.
   * - [63:14]
     -
     - Reserved, ignored

``cmd_ready`` is registered. The command unit holds one command, and
``cmd_ready`` is 0 during core reset, in the first cycle after it, and while a
held command waits. A command accepted at edge c takes effect at one of the
edges c + 1 to c + 3, or later if it is an open that waits (see Commands
below). ``cmd_ready`` may be 0 for up to three cycles after each accepted
command even when nothing waits.

Time base
~~~~~~~~~

``timebase`` is registered at the east edge and passed to each lane through two
more registers. The lane's ``now`` after clock edge j is therefore the
``timebase`` value sampled at edge j - 2. An ack accepted at edge k, and a
regrant pass that takes the ack slot of edge k, use ``now`` = the ``timebase``
value sampled at edge k - 2 in every step of their processing (RTT sample,
initial state, pacing). The time base must move forward by at most one slot
width (2^W ticks) per cycle, so that the drain slot can keep up, and must never
step backward while grants are queued.

Register ring
~~~~~~~~~~~~~

A ring frame is present in a ``ring_clk`` cycle when its valid bit is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:46]
     - Kind: 1 read request, 2 write request, 3 response. Kind 0 is never sent with valid.
   * - [45:40]
     - Requests: hop count. Responses: [45:44] status (0 ok, 1 bad index or write to a read-only register, 2 busy, 3 core in reset or access dropped), [43:40] = 0.
   * - [39:32]
     - Register index
   * - [31:0]
     - Requests: write data (0 for a read). Responses: read data, or the written data for a write.

Every frame leaves ``ring_out`` one ``ring_clk`` cycle after it enters
``ring_in``. A request with a nonzero hop count is passed on with the count
decremented, and responses and kind-0 frames are passed on unchanged. A request
with hop count 0 is for this node. The node takes it off the ring (that slot
leaves empty), makes the access in the core domain and sends the response in
the first empty slot after the access completes. A request for this node that
arrives while an earlier one has not yet been answered is answered at once, in
its own slot, with status 2 (busy). While the core is in reset, as seen through
the ring domain's synchronizer, a request for this node is answered at once in
its own slot with status 3.

An access crosses into the core domain through a toggle handshake. The ring
node holds the index, data and direction and toggles its request, the core side
synchronizes the toggle, makes the access in one ``clk`` cycle, holds the read
data and toggles its acknowledge, and the ring node synchronizes the
acknowledge and builds the response. The response leaves within 8 ``ring_clk``
cycles of the request when the ring has empty slots.

Registers
~~~~~~~~~

All registers are 32 bits wide and live in the core domain. Bits outside a
field read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``id``
     - RO
     - 0x54524501
     - Block identity and version
   * - 0x01
     - ``mss``
     - RW
     - 1448
     - [15:0] segment size M in bytes. A write is clamped to 64 to 16383.
   * - 0x02
     - ``init_cwnd``
     - RW
     - 14480
     - [19:0] initial window in bytes
   * - 0x03
     - ``init_ssthresh``
     - RW
     - 0xFFFFF
     - [19:0] initial slow-start threshold in bytes
   * - 0x04
     - ``rtt_shift``
     - RW
     - 10
     - [3:0] S. The unit of srtt and rttvar is 2^S ticks.
   * - 0x05
     - ``slot_shift``
     - RW
     - 8
     - [4:0] W. A calendar slot is 2^W ticks. A write above 20 is clamped to 20.
   * - 0x06
     - ``status``
     - RO, W1C
     - 0
     - [0] sticky, an access was dropped by a core reset. Write 1 to clear.
   * - 0x10 + 8L + n
     - lane L counters
     - RO
     - 0
     - n = 0 acks accepted, 1 acks dropped, 2 grants, 3 horizon clamps, 4 backward spills, 5 retransmit requests
   * - 0x20
     - ``releases``
     - RO
     - 0
     - Descriptors sent
   * - 0x21
     - ``command_errors``
     - RO
     - 0
     - Commands ignored as errors

Counters are 32 bits, wrap, and are cleared only by core reset. A read of an
unused index returns data 0 with status 1, and so does a write to a read-only
register, which has no effect. With ``LANES`` = 1 the lane 1 counters exist and
read 0.

The counters count these events. "Acks accepted" counts every transfer on the
lane's port. "Acks dropped" counts acks discarded at lookup because the flow is
closed or belongs to the other lane. "Grants" counts grants made by acks and
regrant passes, retransmit-only grants included, and not the grant that an open
makes. "Retransmit requests" counts every retransmit request that reaches the
grant step of an open flow, whether it makes a new grant or marks a waiting
one. "Horizon clamps" and "backward spills" are defined under Scheduling.

A change of ``mss``, ``init_cwnd``, ``init_ssthresh`` or ``rtt_shift`` takes
effect at one edge for both lanes. An ack in flight at that edge may use old and
new values in different steps, so software changes them only while no flow is
open. A change of ``slot_shift`` while grants are queued leaves the queued
entries in their slots; they are released in slot order and carry slot times
in the new unit.

Clocks and resets
-----------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and is also synchronized into the other
domain. Both ``rst_n`` and ``ring_rst_n`` must stay low for at least
6 ``ring_clk`` cycles (60 ns, which is 49 ``clk`` cycles). The figure covers
the other domain's synchronizer (up to 3 cycles of that clock, counting the
phase) and three ``ring_clk`` cycles for the ring node to clear the handshake
and drop an outstanding access, and it is the same for both resets so that
they can be driven from one source.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it clears
     - What keeps running
   * - core alone
     - Every flow flag (every flow is closed), the lane pipelines, calendars, due sets and drain slots, the merge and release sequence, configuration registers (to their reset values), counters, the command unit and the core side of the crossing. Ack and command ready go to 0 and ``rel_valid`` to 0. Macro contents are kept, and each flow's first ack after an open ignores them.
     - The ring node. It passes frames as usual, answers requests for itself with status 3, and drops an outstanding access with a status 3 response.
   * - ring alone
     - The ring node and the ring side of the crossing. ``ring_out_valid`` is 0 and incoming frames are lost. An outstanding access is dropped without a response, and the core side clears its toggles. The access may or may not have been made.
     - The whole core: acks, commands, scheduling, releases, registers and counters.
   * - both
     - Everything above
     -

Frames that reach ``ring_in`` at the first two ``ring_clk`` edges after
``ring_rst_n`` rises are lost, and a frame at the third edge is handled. A
request for this node that arrives within 3 ``ring_clk`` cycles after
``rst_n`` rises may still be answered with status 3, and one arriving later is
executed. These edge counts assume that the reset rises at least 100 ps away
from a clock edge; closer to the edge a synchronizer may add one cycle.

Flow state
----------

Each flow has two 64-bit words in macros and a set of flags in flip-flops. The
words are listed because a missed forward or a stale read shows up as a wrong
field value.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Fields
   * - window
     - cwnd [19:0], ssthresh [39:20], send_end [59:40] (sequence after the last granted byte), phase [61:60] (0 OPEN, 1 RECOVERY, 2 CWR), dupcnt [63:62]
   * - RTT
     - srtt [15:0], rttvar [31:16], ns [63:32]. In OPEN, ns is the next send time in ticks. In RECOVERY and CWR, ns[31:12] is the recover point and ns[11:0] the next send slot (low 12 bits of the absolute slot number).
   * - flags
     - open, new, pending, gsize (0 to 4 segments of the waiting grant), retx, due, queued, dead, stale, age (2 bits), regrant, una (20 bits, the sequence of the flow's last processed ack)

Configuration values used below: M = ``mss``, Mk = k x M for k = 1 to 4,
MSQ = M x M, S = ``rtt_shift``, W = ``slot_shift``.

Ack processing
--------------

Every ack of an open flow is processed in order of acceptance, and the result
is exactly that of processing the acks one after another, whatever their
spacing. The steps are these.

1. Lookup. The ack is dropped and counted if ``flow[8]`` differs from the
   port's lane or the flow is closed. If ``new`` = 1, ``new`` is cleared and
   the flow starts from cwnd = init_cwnd, ssthresh = init_ssthresh,
   send_end = a + pend, phase OPEN, dupcnt 0, srtt 0, rttvar 0, ns = now and
   stale = 1. Here a is the ack's 20-bit sequence and pend = gsize x M when
   ``pending`` = 1, else 0. Every ack that is not dropped sets una = a.
2. Flight. rel = send_end - pend is the end of released data (a grant adds the
   same amount to send_end and pend, so rel moves only when a grant is
   released). flight = (rel - a) mod 2^20, taken as 0 when it is 2^19 or more
   (an ack beyond released data).
3. Window. ``ece`` is used only by a new ack in OPEN. recover is ns[31:12].

   .. list-table::
      :header-rows: 1
      :widths: 14 10 76

      * - Phase
        - Ack
        - Result
      * - OPEN
        - dup
        - dupcnt = min(dupcnt + 1, 3). When it reaches 3: ssthresh = max(flight >> 1, M2), cwnd = ssthresh + M3, recover = send_end, phase RECOVERY, retransmit request.
      * - OPEN
        - new, ece
        - dupcnt = 0, ssthresh = max(flight >> 1, M2), cwnd = ssthresh, recover = send_end, phase CWR.
      * - OPEN
        - new
        - dupcnt = 0. cwnd = cwnd + M if cwnd < ssthresh (slow start), else cwnd = cwnd + inc(cwnd) (congestion avoidance).
      * - RECOVERY
        - dup
        - cwnd = cwnd + M
      * - RECOVERY
        - new
        - Full ack (a ahead of or equal to recover): cwnd = ssthresh, dupcnt = 0, phase OPEN, stale = 1. Partial ack: cwnd = flight + M, retransmit request.
      * - CWR
        - dup
        - As OPEN with dup. The third enters RECOVERY with recover = send_end.
      * - CWR
        - new
        - dupcnt = 0. Full ack: phase OPEN, stale = 1. Partial ack: no change.

   Every cwnd result saturates at 2^20 - 1. The congestion-avoidance increment
   is inc(c) = max(1, ((MSQ >> e) x Rc[f2]) >> 4), where e is the index of the
   leading one of c (0 for c = 0), f2 = (c >> (e - 2)) & 3 for e >= 2 and 0
   otherwise, and Rc = {16, 13, 11, 9}. It approximates MSQ / c, and for the
   reset values and cwnd = 28960 (e = 14, f2 = 3) it gives
   ((2096704 >> 14) x 9) >> 4 = 71 bytes.
4. RTT, for acks with dup = 0 only. x = (now - echo) mod 2^32; no sample is
   taken when x >= 2^31. R = min(x >> S, 65535). If srtt = 0, then
   srtt = max(R, 1) and rttvar = R >> 1. Otherwise d = R - srtt (signed),
   rttvar = rttvar - (rttvar >> 2) + (abs(d) >> 2), srtt = srtt + floor(d / 8),
   and srtt is clamped to 1 to 65535 and rttvar to 0 to 65535. Both use the
   old srtt.
5. Grant, only while the flow is open. If ``pending`` = 0:
   room = cwnd - flight (0 if negative) and segs is the largest k in 0 to 4
   with room >= Mk. A grant is made when segs > 0 or there is a retransmit
   request: pending = 1, gsize = segs, retx = request, send_end = send_end +
   segs x M. If ``pending`` = 1 and there is a retransmit request, retx is set
   on the waiting grant and no new grant is made. An ack that finds the flow
   pending never grants new segments; its room stays for a regrant pass.
6. Pacing, for grants with segs > 0. The interval below is computed, and the
   grant's time t and the next send are set by the phase after step 3.
7. Schedule. The grant goes to the due set or the calendar (see Scheduling).

Pacing interval
~~~~~~~~~~~~~~~

The interval is srtt x gb / cwnd in ticks, formed with a reciprocal table and
two 16 x 16 multiplies. gb = segs x M, c is cwnd after step 3 and srtt is the
value after step 4.

* e = index of the leading one of c (0 for c = 0), and
  f6 = ((c << 6) >> e) & 63, the six bits below the leading one, left-aligned
  and zero-filled.
* R6[f6] = floor(2^21 / (64 + f6)). R6[0] = 32768, R6[32] = 21845,
  R6[63] = 16513.
* p1 = srtt x R6[f6], m1 = p1 >> 16, p2 = m1 x gb, sh = S + 1 - e.
* interval = min(p2 << sh, 2^32 - 1) when sh >= 0, else p2 >> -sh.

For example, with the reset values, srtt = 15 and cwnd = 14480 (e = 13,
f6 = 49, R6 = 18558), a four-segment grant gets p1 = 278370, m1 = 4,
p2 = 23168, sh = -2 and an interval of 5792 ticks. The exact srtt x gb / cwnd
is 6144 ticks; m1 is truncated, so the interval is short by up to one part in
m1.

Grant time and next send
~~~~~~~~~~~~~~~~~~~~~~~~

The stored next send is valid when stale = 0, age < 2 and it is not behind now.

In OPEN (after step 3), t = ns when it is valid, else t = now.
Then ns = t + interval (mod 2^32), age = 0 and stale = 0.

In RECOVERY and CWR the next send is held in slots. With n = now >> W and
s = ns[11:0], the slot of the grant is n + ((s - n) mod 4096) when stale = 0,
age < 2 and (s - n) mod 4096 < 2048, else n. The interval in slots is
ceil(interval / 2^W), saturated at 2047. ns[11:0] becomes the low 12 bits of
the grant's slot plus the interval in slots, and age = 0. The grant's t is the
start of its slot.

On entry to RECOVERY or CWR from OPEN, ns[31:12] takes recover and ns[11:0]
takes the low 12 bits of slot(t0), where t0 is the OPEN rule's t (ns if valid,
else now), and age = 0. If the entering ack also grants new segments,
its grant is paced in slots from that value. A third duplicate in CWR changes
only ns[31:12]. On a full ack the flow returns to OPEN with stale = 1, so its
next grant starts from now.

A retransmit-only grant (segs = 0) is due at once and leaves ns and age alone.
The age of every flow in a lane advances by one, saturating at 3, in each cycle
in which bit 30 of the lane's ``now`` changes. A paced interval must stay below
2^30 ticks, because a next send that far ahead is taken as stale once bit 30
has toggled twice.

Regrant pass
~~~~~~~~~~~~

Window room is normally granted by acks. When a grant is released, the flow's
``regrant`` flag is set, and in a cycle when a lane's port delivers no ack the
lane injects one regrant pass for a flow with ``regrant`` = 1, chosen round
robin, and clears its flag. The pass takes the ack slot of that edge, follows
the same pipeline and forwarding, and runs steps 2, 5, 6 and 7 with a = una and
no retransmit request. It changes neither the window nor the RTT word except
send_end and ns. A pass for a flow with ``new`` = 1 makes no grant, because the
flow has no state until its first ack. An ack of the flow clears ``regrant`` at its
lookup. With the port idle and no other flow waiting, the pass for a grant
popped at edge p takes the ack slot of one of the edges p + 1 to p + 6. Under
an ack in every cycle, regrant passes wait.

A pass that grants leads, on the release of its grant, to another pass. The
room left after an ack is therefore granted in steps of up to four segments
until less than one segment of room is left, with each step paced like any
other grant. There is no limit on the number of steps.

For example, a flow with cwnd = 64 segments, all in flight, whose receiver acks
every eighth segment: each ack frees 8 segments and grants 4, the release of
those 4 triggers a pass that grants the other 4, and the flow keeps its window
full.

Scheduling
----------

Each lane has a drain slot D (an absolute slot number), a due set of 256 bits
and a calendar of 128 slots of up to six entries. slot(t) = t >> W.

Drain slot
~~~~~~~~~~

When the lane's calendar holds no entry (counts all zero and nothing held for
popping), D is loaded with slot(now) every cycle. Otherwise D advances by one in
a cycle when its slot is empty and slot(now) is ahead of D. After core reset the
calendar is empty, so D follows the time base at once.

Due or calendar
~~~~~~~~~~~~~~~

A grant is due at once, and sets its flow's due bit, when slot(t) is not ahead
of D, when it is retransmit-only, or when the flow's ``dead`` flag is 1. The
comparison is made on the full slot numbers, modulo 2^(32 - W). Any other grant
is inserted into the calendar with d = slot(t) - D:

* d > 127 is clamped to 127 and counted as a horizon clamp.
* The grant goes to slot (D + d) mod 128 if it holds fewer than six entries.
* Else to the first slot after it, up to D + 127, that is not full (forward
  spill, not counted).
* Else to the nearest slot below it, down to D + 1, that is not full (backward
  spill, counted).

The flow's ``queued`` flag is set. A flow has at most one waiting grant, so a
lane holds at most 256 entries against 127 x 6 = 762 places outside the drain
slot, and a free place always exists.

Pop and release
~~~~~~~~~~~~~~~

Each lane pops at most one grant per cycle. When both its due set and its drain
slot have work, it alternates between them. The due set is served round robin
by flow index, and the drain slot's entries in order of insertion. A calendar
entry whose flow has ``dead`` = 1 is dropped, ``dead`` is cleared and nothing
is released. A released grant clears pending, retx, due and queued and sets
regrant. The descriptor takes ``slot_time`` = D << W of the drain slot current
at the pop, for due-set pops too.

The merge takes the lane head with the earlier ``slot_time`` (compared modulo
2^32) and alternates lanes on a tie. It sends one descriptor per cycle. A grant
that is due when it is made, with no other work in its lane or the merge, is
captured by the receiver at edge k + 16 for an ack accepted at edge k.

Pacing error of the calendar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant in the calendar is released in the slot that holds it, so it goes out
between its slot start and the slot end, plus any wait in the pop and merge. The
calendar adds error in three cases.

* A horizon clamp releases the grant early by slot(t) - D - 127 slots. A flow
  whose interval is longer than the horizon therefore sends one grant per
  127 slots instead of one per interval. Its ns moves further ahead of now
  with every grant until it is 2^31 ticks ahead and is taken as behind, which
  restarts the flow's pacing from now. The clamp counter shows when intervals
  leave the horizon.
* A forward spill releases the grant late by the number of full slots passed.
* A backward spill releases it early by slot(t) - s slots for the slot s used.

A spill needs six entries in each slot it passes, and a lane has at most 255
other entries, so a spill passes at most 42 slots: a forward or backward spill
is off by at most 42 x 2^W ticks. With W = 8 and a 1 ns tick that is 10.8 us.

Commands
--------

A close of an open flow clears open, pending, due, new, regrant and retx, and
if ``queued`` = 1 it sets ``dead`` and clears ``queued``. A close of a closed
flow is ignored and counted as a command error.

An open of a closed flow waits while any ack or regrant pass of the flow is
past lookup (lane stages 3 to 12). Acks of a closed flow are dropped at
lookup, so the wait ends within 10 cycles. The open then sets open = 1,
new = 1, pending = 1, gsize = 1, retx = 0, stale = 0, regrant = 0 and due = 1.
The flow thus gets a one-segment grant that is due at once and goes out as a
descriptor with one segment. An open writes no macro and never takes an ack
slot. An open of an open flow is ignored and counted as a command error, and so
is any command on a lane 1 flow when ``LANES`` = 1.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two acks of one flow in consecutive cycles, or at any spacing
     - Processed in acceptance order with exactly the sequential result. The second sees the first's window, RTT, send end, pending flag and next send.
   * - Ack and a pop of the same flow
     - The grant step of an ack accepted at edge k sees every pop of the flow made at or before edge k + 4. With no merge wait, those are the descriptors captured at or before edge k + 8. A later pop is seen by a later ack or regrant pass.
   * - Ack and close of one flow (close accepted at edge c)
     - Acks accepted at edge c or earlier come before the close and acks at c + 3 or later after it. For c + 1 and c + 2 the order is free. Acks after the close are dropped and counted. Acks before the close that are still in flight make no grant and no schedule once the close has taken effect. Their window and RTT writes may still land, which is harmless because the next open sets ``new``.
   * - Close with a grant waiting
     - A grant in the due set is removed. A grant in the calendar stays as a dead entry, is dropped at its pop, and releases nothing. No descriptor of the flow is captured after edge c + 7, plus any wait in the merge.
   * - Close in the cycle of the flow's pop
     - The descriptor is released and the close's flags win (pending, retx and regrant end at 0).
   * - Open while acks of the flow drain
     - The open waits (``cmd_ready`` stays 0) until no ack or pass of the flow is in stages 3 to 12, then takes effect. Old acks therefore never write the new connection's state after its first ack.
   * - Open and an ack of the same flow
     - An ack accepted at edge c or earlier is dropped (flow closed), one at c + 3 or later after the open takes effect is the first ack of the new connection. In between the order is free. When the open waits, the same holds around the edge at which it takes effect.
   * - Open while the old connection's entry is in the calendar
     - The entry stays dead and is dropped at its pop. Every grant of the flow goes to the due set until then, so the flow never has two calendar entries.
   * - Close, open, close, open with an old entry still queued
     - As above, ``dead`` stays 1 until the old entry is popped and dropped. No old entry is released as the new connection's grant.
   * - Retransmit request with a grant waiting
     - The waiting grant carries the retransmit bit when it is released. If it is in the calendar, the retransmission waits for its slot.
   * - Regrant pass and an ack of the same flow in the pipeline
     - Processed in pipeline order like two acks. The ack clears at its lookup a regrant flag that is still set.
   * - Two grants for one calendar slot, or an insert into the slot being read, prefetched or popped
     - Both are kept, in insertion order. No entry is lost or released twice.
   * - Due set and drain slot both ready
     - The lane alternates between them.
   * - Both lane heads with the same ``slot_time``
     - The merge alternates lanes.
   * - Ack write-back and a read of the same macro word
     - Never visible: forwarding gives the read the newest value.
   * - Command and ack on the same bank
     - No conflict. Commands write no macro.
   * - Ring write to a configuration register while acks flow
     - The write takes effect at one edge. Software changes ``mss``, the initial values and ``rtt_shift`` only while no flow is open (see Registers).
   * - Ring read of a counter in the cycle it counts
     - Returns the value before or after the event; the order is free. No event is lost.
   * - ``status[0]`` write 1 by the access that carries a drop
     - The bit stays set, because the drop is newer than the write.
   * - Ring request while another is outstanding
     - Answered at once with status 2.
   * - Ring access during a core reset
     - Answered with status 3. An access outstanding when the core reset begins is dropped with a status 3 response, and the ring node remembers the drop.
   * - First access after a dropped one
     - The ring node carries the remembered drop into the core with its next request, which sets ``status[0]`` before it is made. A read of ``status`` as that access returns 1. A ring reset forgets the drop.
   * - Ring access during a ring reset
     - Lost. An access outstanding when the ring reset begins gets no response.
   * - Core and ring reset together
     - Both domains start clear and no access is made.

Operating limits
----------------

* The slot width must cover the time base's advance in one cycle, and ticks
  must advance monotonically. Otherwise D falls behind, grants clamp and
  ``slot_time`` lags.
* Pacing intervals stay below 2^30 ticks and, in RECOVERY and CWR, below 2048
  slots. In practice the 127-slot horizon is the limit.
* A flow whose lone lost segment is followed by no ack stops, because the
  engine has no retransmit timer. The trace transmitter is expected to end such
  a flow with a close.

Verification
------------

The bench compares the engine against the reference model
(``model/tre_model.py``) in its run ``test=model``. The model's own
hand-worked cases run with ``python3 model/tre_model.py --check``, and
``--check-wrong`` shows that the check fails when one expected value is
wrong. The model writes its
vectors with ``python3 model/tre_model.py --vectors tests/cases``. Both files
are plain hex for ``$readmemh``, one word per line, with ``//`` comment lines
at the top that repeat this format.

The run keeps every configuration register at its reset value. The bench drives
``timebase`` as a counter that increases by 16 at every rising ``clk`` edge and
is a multiple of 16 that starts at or below 0x1000. Each stimulus word gives the
``timebase`` value T sampled at the edge at which the transfer must take place.
The bench presents the word in the cycle before that edge, with the valid
signal high for that one cycle. Every ack's ``now`` is then T - 32. The
vectors leave ready at 1 on every transfer edge, so a ready of 0 there means
that the engine is out of step and fails the run.

``tests/cases/model_acks.hex`` holds 136-bit words:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [135:128]
     - Kind: 0x01 ack (port = ``flow[8]`` of the ack word), 0x02 command, 0xFF end of the list
   * - [127:96]
     - T, the ``timebase`` value at the transfer edge
   * - [95:0]
     - The ack word as on ``ack*_data``, or the command word in [63:0] with [95:64] = 0

``tests/cases/model_expected.hex`` holds 64-bit words, one for each descriptor
in the order of release:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [63:32]
     - ``slot_time``, equal to ``rel_data[95:64]``
   * - [31:0]
     - ``rel_data[31:0]``: flow, segments, retransmit, lane and release sequence
   * - all ones
     - End of the list

Each file holds at most 256 words. The transfers start at T = 0x10000 (edge
4,096 of a counter that starts at 0) or later, and the last descriptor is due about
13,400 cycles later. The bench checks every descriptor in order and then that
no further descriptor appears in the 2,000 cycles after the last expected
one. ``stamp`` is not listed; it
must be ahead of or equal to ``slot_time``. The vectors are built so that every
grant of a flow is released before the flow's next ack and so that no two
descriptors are due within four cycles of each other. The model checks the
vectors against small shifts of every latency that this document leaves open
(command execution, regrant injection, drain slot lag), and keeps an event only
where they all give the same descriptors.

The other bench runs cover these rules as follows: ``test=workload`` the
sustained ack and release rates, ``test=latency`` the 16-cycle latency,
``test=spacing`` same-flow acks at every spacing from 1 to 12 cycles,
``test=newreno`` the window rules, ``test=commands`` the command cases above,
``test=calendar`` spill, clamp and insert bypass, ``test=timebase`` the age
rule across a wrap, ``test=resets`` each reset alone and together,
``test=ring`` the frame rules, and ``test=regrant`` stretched acks.
