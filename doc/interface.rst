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
Block Implementation Specification, Clocks, modes, interfaces), and the
tre_engine integration notes give them by mode with the pin positions. The
ports below are those of ``rtl/tre_engine.sv`` as built, unchanged since the
RTL freeze.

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
     - ``clk``, bit 7 ``ring_clk``
     - Scan chains, stitched by the flow. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. ``scan_out`` is 0 in the RTL.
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

``ack0_ready`` and ``ack1_ready`` are cleared asynchronously as soon as
``rst_n`` falls, so no ack is transferred at any ``clk`` edge at which
``rst_n`` is low. With ``rst_n`` rising at least 100 ps before a ``clk`` edge
e1, the synchronized reset ends after edge e2, both ready outputs rise after
edge e3 together with ``cmd_ready``, and the first transfer can take place at
edge e4. From then on ack ready stays 1 until the next core reset. A lane never
stalls, so a sender may keep ``ack*_valid`` high every cycle.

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
     - Release time stamp, the lane's time in the cycle of the pop (see below)
   * - [95:64]
     - ``slot_time``
     - Scheduled slot time, (D << W) mod 2^32 for the drain slot D of the cycle of the pop (see Pop and release)

A descriptor is present in a cycle when ``rel_valid`` is 1. While
``rel_valid`` is 0, ``rel_data`` holds the last descriptor. It is undefined
before the first descriptor after power-up, and a core reset does not clear it.
The one exception to the hold is the first edge of a core reset, at which the
descriptor that would have been sent at that edge can be loaded into
``rel_data`` with ``rel_valid`` at 0. That descriptor is lost. A descriptor
never carries zero segments without the retransmit bit.

Each lane pops at most one grant per cycle into its head register (see Pop and
release). For a grant popped at edge p, ``stamp`` is the ``timebase`` value
sampled at edge p - 2. The merge takes a head one cycle after its pop at the
earliest, and the descriptor is then captured by the receiver at edge p + 4, or
p + 4 + w after w cycles of waiting in the merge. A descriptor captured at edge
r that did not wait therefore carries the ``timebase`` value of edge r - 6.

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

``cmd_ready`` is registered. It is cleared asynchronously when ``rst_n``
falls and rises after edge e3, as the ack ready outputs do. The command unit
holds one command. A command accepted at edge c takes effect at edge c + 3,
that is, the flow's flags have their new values after that edge, unless it is
an open that waits (see Commands below). ``cmd_ready`` is 0 after edges c and
c + 1 and returns to 1 after the edge before the command takes effect, so with
no wait the next command can be accepted at edge c + 3.

Time base
~~~~~~~~~

``timebase`` is registered at the east edge and copied into each lane by
one more register, so the lane's time in the cycle that ends at edge j is the
``timebase`` value sampled at edge j - 2. Below, tb(j) stands for the value
sampled at edge j. An ack accepted at edge k, and a regrant pass that takes
the ack slot of edge k, use ``now`` = tb(k - 2) in every step of their
processing (RTT sample, initial state, pacing). A pop at edge p uses tb(p - 2)
for its stamp, and the drain slot follows the same lane time (see Drain slot).
The time base must move forward by at most one slot width (2^W ticks) per
cycle, so that the drain slot can keep up, and must never step backward while
grants are queued.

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
     - Requests: write data (0 for a read). Responses: read data, or the written data for a write. A status 2 or 3 response returns the request's data field.

Every frame leaves ``ring_out`` one ``ring_clk`` cycle after it enters
``ring_in``. A request with a nonzero hop count is passed on with the count
decremented, and responses and kind-0 frames are passed on unchanged. A request
with hop count 0 is for this node. The node takes it off the ring (that slot
leaves empty), makes the access in the core domain and sends the response in
the first empty slot after the access completes. A request for this node that
arrives while an earlier one has not yet been answered is answered at once, in
its own slot, with status 2 (busy). While the ring node sees the core in reset,
from the third ``ring_clk`` edge after ``rst_n`` falls to the second after it
rises (see Clocks and resets), a request for this node is answered at once in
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

The counters count these events.

* "Acks accepted" counts every transfer on the lane's port, whatever the flow,
  so dropped acks are counted here too.
* "Acks dropped" counts the acks discarded at lookup because the flow is
  closed or belongs to the other lane. It never exceeds "acks accepted".
* "Grants" counts the grants made at the grant step by acks and regrant passes,
  retransmit-only grants included. The grant that an open makes is not counted.
* "Retransmit requests" counts every retransmit request that reaches the grant
  step of a flow that is still open there, whether it makes a new grant or only
  marks a waiting one.
* "Horizon clamps" and "backward spills" are defined under Scheduling.
* ``releases`` counts the cycles in which ``rel_valid`` is 1.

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
domain. The core side of the ring crossing sees the ring reset at once. The
ring node sees the core reset through a synchronizer that asserts as well as
releases at ``ring_clk`` edges, so it acts on the core reset at every
``ring_clk`` edge from the third after ``rst_n`` falls to the second after
``rst_n`` rises. For the ring node the core reset begins at the first of these
edges.

The core side of the crossing therefore sees a core reset first. A core reset
changes neither toggle of the handshake. The core side makes no access while it
is in reset and absorbs any request toggle that arrives meanwhile, and the ring
node drops its outstanding access when its own view of the reset begins. Since
the acknowledge toggle never changes in a core reset, no delay of the reset
paths can make the ring node take the reset for an answer. A ring reset clears
both toggles.

Both ``rst_n`` and ``ring_rst_n`` must stay low for at least 6 ``ring_clk``
cycles (60 ns, which is 49 ``clk`` cycles). The core reset sets the figure. The
ring node can start a request until its view of the core reset begins, at most
about 3 ``ring_clk`` cycles after ``rst_n`` falls counting the phase, the path
delay and a synchronizer's extra cycle. The core side must stay in reset until
that request toggle has passed its synchronizer, 3 ``clk`` cycles later, so
that it absorbs the toggle rather than make an access that the ring node
drops. The rest of the figure is margin. The ring
reset needs less, because the ring node clears its toggle at the first
``ring_clk`` edge after ``ring_rst_n`` reaches it. The figure is the same for
both resets so that they can be driven from one source.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it clears
     - What keeps running
   * - core alone
     - Every flow flag (every flow is closed), the lane pipelines, calendars, due sets and drain slots, the merge and release sequence, configuration registers (to their reset values), counters, the command unit and the core side of the crossing except its toggles. Ack and command ready go to 0 as soon as the fall of ``rst_n`` reaches the core's synchronizer, and ``rel_valid`` at the next ``clk`` edge. Grants in the pop and merge stages are lost. ``rel_data`` keeps its value (see Release port). Macro contents are kept, and each flow's first ack after an open ignores them.
     - The ring node. It passes frames as usual and, from the third ``ring_clk`` edge after ``rst_n`` falls, answers requests for itself with status 3 and drops an outstanding access with a status 3 response.
   * - ring alone
     - The ring node and the ring side of the crossing. ``ring_out_valid`` is 0 and incoming frames are lost. An outstanding access is dropped without a response, and the core side clears its toggles. The access may or may not have been made.
     - The whole core: acks, commands, scheduling, releases, registers and counters.
   * - both
     - Everything above
     -

Frames that reach ``ring_in`` at the first two ``ring_clk`` edges after
``ring_rst_n`` rises are lost, and a frame at the third edge is handled.

A request for this node that reaches ``ring_in`` at the first or second
``ring_clk`` edge after ``rst_n`` falls is handled as usual. It is answered at
once with status 2 if an earlier request has not been answered, and otherwise
it is started and then dropped at the third edge with a status 3 response,
which the ring node remembers as a drop. Either way it gets exactly one
response. A response that the ring node has built by the second edge is sent
as built. A request that reaches ``ring_in`` at the first or second
``ring_clk`` edge after ``rst_n`` rises is still answered with status 3, and
one at the third edge is handled as usual.

These edge counts assume that a reset reaches each synchronizer at least 100 ps
away from its clock edge. Closer to the edge a synchronizer may add one cycle.
The constraints allow up to 1.2412 ns from the ``rst_n`` or ``ring_rst_n`` pin
to a synchronizer, so a count in ``ring_clk`` edges holds for a reset that
falls or rises at the pin at least 100 ps after a ``ring_clk`` edge and at
least 1.3412 ns before the next one. A count in ``clk`` edges may be one edge
later than given, whatever the timing at the pin, because the allowed delay is
a whole ``clk`` cycle.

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
     - open, new, pending, gsize (0 to 4 segments of the waiting grant), retx, due, queued, dead, stale, age (2 bits), regrant, spare (0 to 4, whole segments of room left for a regrant pass)

Configuration values used below: M = ``mss``, Mk = k x M for k = 1 to 4,
MSQ = M x M, S = ``rtt_shift``, W = ``slot_shift``.

Ack processing
--------------

Every ack of an open flow is processed in order of acceptance, and the result
is exactly that of processing the acks one after another, whatever their
spacing. Pops and commands are ordered against acks by edge, as given under
Visibility of pops and under Commands. The steps are these.

1. Lookup. The ack is dropped and counted if ``flow[8]`` differs from the
   port's lane or the flow is closed. If ``new`` = 1, ``new`` is cleared and
   the flow starts from cwnd = init_cwnd, ssthresh = init_ssthresh,
   send_end = a + pend, phase OPEN, dupcnt 0, srtt 0, rttvar 0, ns = now and
   stale = 1. Here a is the ack's 20-bit sequence and pend = gsize x M when
   ``pending`` = 1, else 0, with pending as it is after the pops up to edge
   k + 3, here and in step 2. An ack accepted at edge k looks up the flags as
   they are after edge k (the age as given under Grant time and next send) and
   clears ``regrant`` at edge k + 1, unless a pop of the flow sets it at that
   same edge.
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
5. Grant, only while the flow is still open (see Commands). With cwnd after
   step 3, room = cwnd - flight (0 if negative), and n = min(8, floor(room / M))
   is the room in whole segments, up to eight.

   * If ``pending`` = 0, segs = min(4, n). A grant is made when segs > 0 or
     there is a retransmit request: pending = 1, gsize = segs, retx = request
     and send_end = send_end + segs x M. In every case spare = n - segs.
   * If ``pending`` = 1, a grant of g = gsize segments is waiting and no new
     grant is made. A retransmit request sets retx on the waiting grant, and
     spare = min(4, max(0, n - g)). The waiting grant is not in flight, so n
     counts its segments too.

   spare is thus the room beyond the flow's waiting grant, at most four
   segments, and the flow's next regrant pass grants it (see Regrant pass).
   For example, with cwnd = 64 segments and 50 in flight, n = 8, so an ack
   that finds no grant waiting grants 4 segments and leaves spare = 4. With
   57 in flight, n = 7, segs = 4 and spare = 3.
6. Pacing, for grants with segs > 0. The interval below is computed, and the
   grant's time t and the next send are set by the phase after step 3.
7. Schedule. The grant goes to the due set or the calendar (see Scheduling).

Visibility of pops
~~~~~~~~~~~~~~~~~~

The grant step of an ack accepted at edge k, and of a regrant pass that takes
the ack slot of edge k, sees every pop made at or before edge k + 3 and no
later pop. Every descriptor that the receiver captures at or before edge
k + 7 was popped by edge k + 3, so the step sees it. A descriptor captured
later was popped at edge r - 4 - w (see Release port), and only one that
waited in the merge can have been popped by edge k + 3. A pop that the step
does not see comes after it in the sequential order: the step finds the grant
still waiting, and the pop's release is seen by the next ack or regrant pass.

The retransmit mark follows the same order. A mark made by the grant step of
an ack accepted at edge k reaches the flow's waiting grant whenever that grant
is popped at edge k + 4 or later. This holds on either
lane, for a pop from the due set or from the drain slot, and for a head that
the merge holds while the other lane's head wins or ties. A grant popped at or
before edge k + 3 is seen by the step as released, so the step makes a new
grant for the request instead (a retransmit-only grant when there is no room),
and a head of that earlier pop that the merge still holds never takes the mark.
A close that takes effect at edge k + 4 or earlier stops the ack's grant step,
so no mark is made. A close at edge k + 5 or later leaves the mark on a grant
popped at or before the close's edge, whose descriptor is released. Two marks
of one grant give one retransmit bit, and each is counted.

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
the grant's slot plus the interval in slots, and age = 0 and stale = 0. The
grant's t is the start of its slot.

On entry to RECOVERY or CWR from OPEN, ns[31:12] takes recover and ns[11:0]
takes the low 12 bits of slot(t0), where t0 is the OPEN rule's t (ns if valid,
else now), and age = 0. If the entering ack also grants new segments,
its grant is paced in slots from that value. A third duplicate in CWR changes
only ns[31:12]. On a full ack the flow returns to OPEN with stale = 1, so its
next grant starts from now.

A retransmit-only grant (segs = 0) is due at once and leaves ns and age alone.
The age of every flow in a lane advances by one, saturating at 3, in each cycle
in which bit 30 of the lane's ``now`` changes. An ack or pass of the ack slot of
edge k sees the age as it is after edge k + 9, and an age = 0 that it sets
counts only the advances after edge k + 10. A paced interval must stay below
2^30 ticks, because a next send that far ahead is taken as stale once bit 30
has toggled twice.

Regrant pass
~~~~~~~~~~~~

An ack grants at most four segments and keeps the rest of its room, up to four
more segments, in the flow's spare field (step 5). When a grant of the flow is
released, its ``regrant`` flag is set, and a regrant pass later grants the
spare segments. A pass carries no ack sequence, so it grants exactly what the
last ack or pass left in spare and computes no room of its own.

A pass of a flow that is open and not new runs the grant, pacing and schedule
steps only:

* With ``pending`` = 0 and spare > 0 it grants spare segments without a
  retransmit: pending = 1, gsize = spare, retx = 0,
  send_end = send_end + spare x M and spare = 0. The grant is paced and
  scheduled as in steps 6 and 7, with the stored cwnd, srtt, phase and next
  send and with ``now`` of its ack slot.
* With ``pending`` = 0 and spare = 0 it does nothing.
* With ``pending`` = 1 it does nothing and spare is kept. The release of the
  waiting grant sets ``regrant`` again.

A pass takes no RTT sample and changes neither the window word nor the RTT word
except send_end and ns, and it updates stale and age as any paced grant does.
It never records a new spare value. A pass
for a flow that is closed or has ``new`` = 1 only clears the flag and does not
enter the pipeline.

The release of a pass's grant sets ``regrant`` again, and that pass finds
spare = 0. One ack therefore releases at most eight segments, four through its
own grant and four through a pass, and room beyond that waits for the next ack.
For example, a flow with cwnd = 64 segments, all in flight, whose receiver acks
every eighth segment keeps its window full: each ack frees 8 segments, grants 4
and keeps spare = 4, and the release of those 4 starts a pass that grants the
other 4. With an ack every sixteenth segment, each ack still releases only 8
segments, so the flow sends at half its window rate.

Passes are offered by a scan over the lane's 32 groups of eight flows (flow
bits 7:3). In each cycle the scan looks at its current group. If a flow of the
group has ``regrant`` = 1 and is not being cleared by a lookup in that cycle,
the lowest such flow is offered at the next edge and the scan stays on the
group, otherwise nothing is offered and the scan moves on to the next group,
from 31 back to 0. After core reset the scan starts at group 0. An offer made
at edge k is taken when the port accepts no ack at edge k and the offered
flow's ``regrant`` is still 1. The flag is then cleared at edge k + 1, unless a
pop sets it at that edge, and an open flow that is not new enters the pipeline
as the pass of the ack slot of edge k, with ``now`` = tb(k - 2).

With the port idle and no other flag set, the pass for a grant popped at edge p
takes the ack slot of one of the edges p + 1 to p + 32, depending on where the
scan stands. Acks on the port and the flags of other flows delay it further,
and under an ack in every cycle regrant passes wait.

Scheduling
----------

Each lane has a drain slot D (an absolute slot number), a due set of 256 bits
and a calendar of 128 slots of up to six entries. slot(t) = t >> W, and slot
numbers are compared modulo 2^(32 - W): x is ahead of y when
(x - y) mod 2^(32 - W) is nonzero and below 2^(31 - W).

Drain slot
~~~~~~~~~~

D is a register, and D_j below is its value after edge j. Each slot of the
calendar has a count of the entries inserted into it since D last moved past
it. In the cycle that ends at edge j, with the lane's time tb(j - 2):

* If every count is 0 and no grant is inserted in that cycle,
  D_j = slot(tb(j - 2)).
* Else, if every entry of slot D_(j-1) has been popped at or before edge
  j - 1 (or it has none) and slot(tb(j - 2)) is ahead of D_(j-1), then
  D_j = D_(j-1) + 1, and the count of the slot left behind is cleared.
* Else D_j = D_(j-1).

After core reset every count is 0, so D follows the time base at once. While
the calendar is empty, D_j = slot(tb(j - 2)) in every cycle.

When a write of ``slot_shift`` takes effect at edge w and the first rule does
not apply in the cycle that ends at edge w + 1, D is carried into the new unit
instead of advancing: D_(w+1) = n - ((n - D_w) mod 128), where
n = slot(tb(w - 1)) in the new width. D thus keeps its place in the calendar
(D mod 128), and every queued entry is reached in slot order within 127 slots.

Due or calendar
~~~~~~~~~~~~~~~

The grant of an ack or regrant pass that takes the ack slot of edge k is
scheduled in the cycle that ends at edge k + 11, against D_(k+10). The grant is
due at once, and its flow's due bit is set at edge k + 11, when slot(t) is not
ahead of D_(k+10), when it is retransmit-only, or when the flow's ``dead`` flag
is 1. Any other grant is inserted into the calendar with d = slot(t) - D_(k+10):

* d > 127 is clamped to 127 and counted as a horizon clamp.
* The grant goes to slot (D + d) mod 128 if it holds fewer than six entries.
* Else to the first slot after it, up to D + 127, that is not full (forward
  spill, not counted).
* Else to the nearest slot below it, down to D + 1, that is not full (backward
  spill, counted).

The flow's ``queued`` flag is set. A flow has at most one waiting grant, so a
lane holds at most 256 entries against 127 x 6 = 762 places outside the drain
slot, and a free place always exists. The grant that an open makes sets its
flow's due bit at the edge at which the open takes effect (see Commands).

Pop and release
~~~~~~~~~~~~~~~

Each lane has one head register and pops at most one grant per cycle into it,
in a cycle in which the head register is empty or is being taken by the merge.
A grant whose due bit is set at edge j can be popped at edge j + 1 at the
earliest. A calendar entry can be popped once D has reached its slot and the
slot has been read from the macro. The cycle of that pop depends on the
prefetch and is left free within a bound. If D reaches the slot at edge a and
the head register stays free, the slot's first entry is popped, or dropped if
it is dead, at an edge from a + 1 to a + 6, or one edge later when a pop from
the due set takes its turn first. The ``slot_time`` of the pop is not free,
because D stays on the slot until every entry in it has been popped.

When both the due set and the drain slot have work, the source that did not
serve the previous pop goes first, and after core reset the due set goes first.
The due set is served round robin, from the flow after the last one popped from
it, and the drain slot's entries in order of insertion.

A calendar entry whose flow has ``dead`` = 1 is dropped, ``dead`` is cleared
and nothing is released. A released grant clears pending, retx, due and queued
and sets regrant. A pop at edge p takes ``stamp`` = tb(p - 2) and
``slot_time`` = D_(p-1) << W, the drain slot of the cycle of the pop, for
due-set pops too.

The merge takes a lane head in the cycle after its pop at the earliest. The head
with the earlier ``slot_time`` (compared modulo 2^32) wins. On equal times the
lanes take turns, lane 0 first after reset, and the turn passes only on a tie.
The merge sends one descriptor per cycle, and a head taken in the cycle that
ends at edge m is captured by the receiver at edge m + 3.

So a grant that is due when it is made, with no other work in its lane or the
merge, is popped at edge k + 12 and captured at edge k + 16 for an ack accepted
at edge k. An open accepted at edge c that does not wait takes effect at edge
c + 3, its grant is popped at edge c + 4 when the lane has no other work, and
the receiver captures the descriptor at edge c + 8 with ``stamp`` = tb(c + 2)
and ``slot_time`` = D_(c+3) << W. With an empty calendar that is
slot(tb(c + 1)) << W. For example, with W = 8 and the time base rising by 16
per cycle, an open accepted at tb(c) = 0x10AF0, one cycle before a slot
boundary, is released with ``slot_time`` = 0x10B00.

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

A command takes effect at an edge f, after which the flow's flags and due bit
have their new values. A command accepted at edge c takes effect at f = c + 3
unless it is an open that waits. Commands are checked against the flags as they
are after edge c, so a command sees the effect of the one before it.

A close of an open flow clears open, pending, due, new, regrant and retx, and
if ``queued`` = 1 it sets ``dead`` and clears ``queued``. A close of a closed
flow is ignored and counted as a command error.

An open of a closed flow waits while an ack or regrant pass of the flow is
still in the pipeline past lookup. It takes effect at the first edge f, from
c + 3 on, such that no ack or pass of the flow that passed lookup was taken at
any edge from f - 14 to f - 4. Acks of a closed flow are dropped at lookup, so
the wait ends at most 14 edges after the close took effect. The open then sets
open = 1, new = 1, pending = 1, gsize = 1, retx = 0, stale = 0, regrant = 0,
spare = 0 and due = 1. The flow thus gets a one-segment grant that is due at
once and goes out as a descriptor with one segment. An open writes no macro
and never takes an ack slot. An open of an open flow is ignored and counted as
a command error, and so is any command on a lane 1 flow when ``LANES`` = 1.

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
     - The grant step of an ack accepted at edge k sees every pop made at or before edge k + 3, which includes every descriptor captured at or before edge k + 7, and no later pop (see Visibility of pops).
   * - Ack and close of one flow (close taking effect at edge f, f = c + 3 for a close accepted at edge c)
     - Acks accepted at edges up to f - 1 are processed, and acks from edge f on are dropped and counted. An ack accepted at edge k <= f - 1 grants only if f >= k + 5, and such a grant is never released if f <= k + 11. A grant scheduled at or before f is handled as in the next row. Window and RTT writes of these acks may still land, which is harmless because the next open sets ``new``.
   * - Close with a grant waiting
     - A grant in the due set is removed. A grant in the calendar stays as a dead entry, is dropped at its pop, and releases nothing. No descriptor of the flow is captured after edge f + 4, plus any wait in the merge.
   * - Close taking effect at the edge of the flow's pop
     - The descriptor is released and the close's flags win (pending, retx and regrant end at 0).
   * - Open while acks of the flow drain
     - The open waits (``cmd_ready`` stays 0) as given under Commands, then takes effect. Old acks therefore never write the new connection's state after its first ack.
   * - Open and an ack of the same flow (open taking effect at edge f)
     - Acks accepted at edges up to f - 1 are dropped (flow closed). The first ack accepted at edge f or later is the first ack of the new connection.
   * - Open while the old connection's entry is in the calendar
     - The entry stays dead and is dropped at its pop. Every grant of the flow goes to the due set until then, so the flow never has two calendar entries.
   * - Close, open, close, open with an old entry still queued
     - As above, ``dead`` stays 1 until the old entry is popped and dropped. No old entry is released as the new connection's grant.
   * - Retransmit request with a grant waiting
     - The waiting grant carries the retransmit bit when it is released. If it is in the calendar, the retransmission waits for its slot. This holds for every pop at edge k + 4 or later for an ack accepted at edge k (see Visibility of pops).
   * - Regrant pass and an ack of the same flow in the pipeline
     - Processed in pipeline order like two acks. The lookup of an ack accepted at edge k clears a regrant flag that is still set at edge k + 1, unless a pop sets it at that edge.
   * - Two grants for one calendar slot, or an insert into the slot being read, prefetched or popped
     - Both are kept, in insertion order. No entry is lost or released twice.
   * - Due set and drain slot both ready
     - The lane alternates between them.
   * - Both lane heads with the same ``slot_time``
     - The merge alternates lanes. Only ties pass the turn.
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
     - Answered with status 3. For the ring node the core reset begins at the third ``ring_clk`` edge after ``rst_n`` falls (see Clocks and resets). An access outstanding when the core reset begins is dropped with a status 3 response, and the ring node remembers the drop. An access is outstanding until the ring node has built its response; a response built before the core reset began is sent as built. A request that arrives at the first or second edge after the fall is started and dropped in this way, or answered with status 2 while an earlier one is unanswered, so it gets exactly one response.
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
* A grant's slot(t) must be less than 2^15 slots ahead of D (2^23 ticks for
  W = 8). The due test and the clamp are exact only within that distance.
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
12,300 cycles later. The bench checks every descriptor in order and then that
no further descriptor appears in the 2,000 cycles after the last expected
one. ``stamp`` is not listed; it
must be ahead of or equal to ``slot_time``. The vectors are built so that every
grant of a flow is released before the flow's next ack and so that no two
descriptors are due within four cycles of each other. The model follows the
edge timing given above for commands, pop visibility, the drain slot, pops and
the merge. It runs the vectors with every latency that this document leaves
open set to its ends and to values in between, namely the ack slot of a regrant
pass (edges p + 1 to p + 32) and the edge of a calendar pop after D reaches
its slot at edge a (a + 1 to a + 6), and it keeps an event only where every
setting gives the same descriptors.

The other bench runs cover these rules as follows: ``test=workload`` the
sustained ack and release rates, ``test=latency`` the 16-cycle latency,
``test=spacing`` same-flow acks at every spacing from 1 to 12 cycles,
``test=newreno`` the window rules, ``test=commands`` the command cases above,
``test=calendar`` spill, clamp and insert bypass, ``test=timebase`` the age
rule across a wrap, ``test=resets`` each reset alone and together,
``test=ring`` the frame rules, and ``test=regrant`` stretched acks.
