R19: the layout of release 1.1
==============================

R19 is a new layout of the whole block for release 1.1. Its RTL carries the
retransmit mark change of design review row B6, which the ECO on R18 did not
finish (run record Retransmit mark ECO), and five mends at the ports and
registers. Every stage ran from synthesis, on the RTL and SDC of commit d11a9a2, which
are unchanged to 888506e, into an empty build folder, at the thread counts that the
Makefile pins, on a machine with 15 cores, 47 GB and a 24 GB swap file.

R19 ran twice. The first run, on commit b4ba1f2, reached the timing ECO
stage's reroute, and its machine was then replaced with an empty cache. The
second ran every stage again from synthesis on commit 888506e, alone on a new
machine of the same kind. Each stage of the second run that the first run
finished reported the same figures, cell counts and router passes to the
digit; only the times differ. The first run's detailed route shared the
machine with a CI run of commit b4ba1f2 (``.ci/run`` with an empty HOME,
exit 0 in 2,978 s), which pushed up to 14 GB of the router's memory into
swap. The times in the tables are the second run's unless marked.

The RTL
-------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Change
     - Cause
     - Mend
   * - Retransmit mark (B6)
     - A mark from the ack accepted at edge k missed a grant popped at k + 4 or k + 5.
     - A head loaded at the last edge takes the marks of grant stages 5 and 6 for its flow (``tre_lane``, ``tre_lane_pop``).
   * - Entry to RECOVERY or CWR after idle time
     - On entry from OPEN the slot choice used only the 12-bit slot compare, so a next send 2048 to 4095 slots behind now counted as ahead and the grant went to the horizon.
     - The OPEN rule's behind-now and age tests decide both the grant's slot and the slot kept when the entering ack makes no paced grant (``tre_pacing``).
   * - Slot width change with grants queued
     - D kept its number across a change of ``slot_shift``, so D << W jumped by the ratio of the widths and the queue froze.
     - In the cycle of the change D keeps its place in the calendar and takes the slot at or behind now's slot in the new width, and does not advance (``tre_calendar``).
   * - Core reset seen by the ring node
     - The node's view of the core reset asserted asynchronously and was sampled as data by flip-flops that the reset does not clear.
     - The view is a two-flop synchronizer on ``rst_n`` without an asynchronous clear (``tre_reset_sync`` with ``ASYNC_ASSERT`` = 0).
   * - Lane 1 counters with ``LANES`` = 1
     - The decode required the lane number to be below ``LANES``.
     - The term is gone, so the counters read 0 with status 0 (``tre_regs``).
   * - Calendar assertions after a legal reset
     - ``head_equals_copy`` and ``write_above_drain_entries`` compared unreset copies while no copy was valid.
     - The head compare holds while ``cal_valid`` is 1 and the write check while ``drain_valid`` is 1.

The node's later view of the core reset moved the outcome of an access that
a core reset meets two ring cycles in: the response that the core had
already built now leaves with status 0 up to five ring cycles after the
reset, where the bench allowed three. The bench now allows five, as the
interface's Clocks and resets gives it. That shifted everything after it in
``test=resets`` by 290 edges, and a case at edge 11650 then failed: a
regrant pass took flow 293's spare before the release that the bench
expected it to follow. The design was right. The pop at edge k + 1 of an ack
accepted at edge k sets the flow's regrant flag at the edge where the ack's
lookup clears it, the pop wins, and the pass offered on that flag saw the
later pop at its edge + 3. R18's RTL failed the same way under the same
shift, so the bench's model of the flag was wrong and now follows the design.

The SDC gives ``rst_n`` an input delay on ``ring_clk``. The synchronizer's
first stage samples ``rst_n`` at its D pin, which the stage check of
unconstrained endpoints reported until the port had a clock. The maximum
delay of one core period still bounds the path.

Tests
-----

Each mend has a test that fails on the RTL before it (commit 794a7db) and
passes after it:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Change
     - Test
     - Before the mend
   * - Retransmit mark
     - ``test=newreno``, ``test=reopen``
     - ``due set, lane 0, pop at k + 4: flow 169 popped at k + 4 and held 1 cycles has retransmit 0, expected 1`` (on release 1.0's RTL)
   * - Entry after idle time
     - ``test=newreno``
     - ``entry to CWR: flow 021 grant of edge k = 38699 captured at k + 142, 2 segments, retransmit 0, slot time 00200c00; expected k + 16, 2, 0, 001f8e00``
   * - Slot width change
     - ``test=calendar`` (8 to 10 bits), ``test=timebase`` (8 to 6)
     - ``slot width 8 to 10: flow 040 queued grant not released within 151 edges of the register write``
   * - Ring node's view of the core reset
     - ``make test-rtl``, ``ring_reset_split``
     - ``request, taken but answered at once: response f00000000000 with no request outstanding``, and a request never answered, a status 0 read with the request's data and kind-0 frames, in 13 of 26 cases
   * - ``LANES`` = 1 counters
     - ``make test-rtl``, ``lane_counters_one_lane``
     - ``read of 18: status 1 data 00000000, expected status 0 data 00000000``
   * - Calendar assertions
     - ``make test-rtl``, ``calendar_power_up``
     - ``head_equals_copy`` failed from seven of nine start states and ``write_above_drain_entries`` after the mid-traffic core reset

The ring node bench imposes the split that a reset edge inside a flip-flop's
setup window gives: a shadow node sees the reset 100 ps late, and right after
the edge a chosen set of the node's registers takes the shadow's values. On
the new RTL the node's view changes only at ``ring_clk`` edges, so the shadow
agrees and each of the 26 cases gets one well-formed answer.

A bench case added with these runs also catches a copy of the RTL that drops
the stage valid bits from the marks: a duplicate on the wrong lane for flow
511 reads flow 255's grant flags in lane 0 and, on that copy, sets bit 12 on
flow 255's grant (``test=newreno``).

On the bench of commit b4ba1f2, in the CI run below and in the same run at
commit de6c629 (``build/signoff/function_r19``): bench 16 of 16 items at 805.67 M acks/s, 805.67 M releases/s and 16 cycles, coverage
99.804% of lines and 99.248% of branches, and mutants 27 of 30 and 20 of 20
in control logic, with survivors 3, 12 and 21 as before. The model's 47 hand
cases pass, and it now also runs the calendar pop at a + 5 and a + 6, with
vectors that regenerate byte for byte.

The flow
--------

Synthesis gave 166,202 cells and 18,544 flip-flops, against R18's 164,952 and
18,532: the two ``head_fresh`` flip-flops and the ten of the calendars' width
copies are new. The scan swap took 18,486 flip-flops and kept 58 with an
asynchronous reset, two fewer than R18, since the ring node's view of the
core reset now has none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold (ps)
     - R18 setup / hold (ps)
   * - Synthesis
     - 503 (first run 474)
     -
     -
     -
   * - Floorplan, grid, scan swap
     - 180 (146)
     -
     -
     -
   * - Global placement, stitching
     - 752 (656)
     - -38.6
     -
     - -22.5 /
   * - Placement
     - 270 (280)
     - +68.1
     - -11.9
     - +71.7 / -12.5
   * - Tree
     - 627 (617)
     - +40.4
     - +13.0
     - +46.9 / +12.7
   * - Global route
     - 796 (855)
     - -27.2 before repair, +9.4 after, no overflow
     - +3.3
     - -85.0, +16.2 / +7.9
   * - Detailed route
     - 7,055 (8,293)
     - -37.7 extracted (TNS -2.4 ns, 162 endpoints)
     - +3.9 extracted
     - 5,508 s, 0 violations; -11.8 / +0.6
   * - Timing ECO stage
     - 4,162
     - +10.2 estimated after repair; -7.4 extracted after the reroute (1 endpoint)
     - +10.2 extracted
     - 2,842 s; +13.2 / +10.2 after
   * - Vt ECO stage
     - about 240
     - +10.5
     - +10.2
     - (not in R18)
   * - Fill, final netlist, GDS
     - 638
     - +10.46 extracted
     - +10.18 extracted
     - 441 s

Chains 0 to 6 hold 2,628 or 2,629 flip-flops and chain 7 holds 84, and the
scan enable tree has 672 leaf buffers over 18,486 pins.

The detailed route ended with no violation: its passes left 55,976, 9,805,
7,527, 219, 13, 2, 1 and 1 violations, and a stubborn-tile pass the last
one, in both runs. In the second run it took 7,055 s and peaked at
47,070 MB, with the swap file in use; the first run's took 8,293 s and
peaked at 45,865 MB while the CI run shared the machine. R18's took 5,508 s.
The routed block has 1,045,086 um of wire and 1,920,537 vias.

The timing ECO stage read the routed database at -37.7 ps of setup on 162
endpoints and +3.9 ps of hold, on the flow's extraction, against R18's
-11.8 ps and +0.6 ps. Its repair resized 13 cells and added 27, among them
11 hold buffers, which the repair's estimate put at +10.2 ps of setup and
+10.2 ps of hold. It routed 196 nets again in one attempt (44 min 40 s,
passes of 1,205, 56, 21 and 0 violations, peak 47,108 MB), and the
extraction afterwards read +10.2 ps of hold but -7.4 ps of setup on one
endpoint, ``ev_ack_dropped`` of lane 1. Its path runs from
``ack_in.capture_flow[0]`` through a chain of five RVT buffers (``place22573``,
``load_slew33620``, ``place22572``, ``place22567``, ``place22566``) into the
drop count's compare. The repair's estimate had put every endpoint at
+10.2 ps or more, and the extraction after the reroute read this one 17.6 ps
lower; which of the path's nets moved was not traced.

Another timing ECO round would have meant another 45 minutes of rerouting
for one path. The new Vt ECO stage (``make vt``, ``flow/eco_vt.tcl``)
instead gives the RVT cells on the data paths of every endpoint under
10 ps of setup the LVT cell of the same function and drive. In the kit's
cell LEFs the two flavours differ only in the implant layer, so the routing
and the ECO stage's extraction stand, and a swap is kept only if the hold
slack through the cell stays at 10 ps at both corners. It swapped the five
buffers and refused none; setup went to +10.5 ps and hold stayed at
+10.2 ps. The final stage's own extraction read +10.46 ps of setup and
+10.18 ps of hold. The final netlist has 442,771 instances, 9.4% of them
RVT and none SLVT; the routed block has 1,044,927 um of wire and 1,920,681
vias.

Layout
------

The final DEF drawn by ``flow/place_image.py`` (``runs/img/r19-layout.png``).
Lane 1's five register files sit in the north-west and lane 0's in the
south-west, as in R18.

.. image:: img/r19-layout.png

The placed database, drawn from ``4_place.def`` (``runs/img/r19-place.png``):

.. image:: img/r19-place.png

Paths of the design review's timing rows
----------------------------------------

``flow/path_report.tcl`` read the final database with the final stage's
extraction at SS in mode ``func`` (``build/tre_engine/own/path_report_SS.txt``).
The mode's worst setup slack there is +10.5 ps, on
``lane_slice[0].lane_unit.stage_send_end[4][18]``, as the flow read it.

.. list-table::
   :header-rows: 1

   * - Path
     - Lane 0 (ps)
     - Lane 1 (ps)
   * - Worst setup into ``head_retx`` (design review row M1)
     - +67.9
     - +99.5
   * - Worst setup through the outputs of ``stage_flow[5]`` (row M2)
     - +590.7
     - +523.2

The own checks
--------------

``python3 flow/own_checks.py`` ran on the final database, beside the
sign-off run below, and every check passed (``OWN CHECKS PASS``):

.. code-block:: text

    vt           PASS  [0 s, build/tre_engine/own/vt.log]
    scan_shift   PASS  [2603 s, build/tre_engine/own/scan_shift.log]
    reset_x      PASS  [5 s, build/tre_engine/own/reset_x.log]
    floorplan    PASS  [6 s, build/tre_engine/own/floorplan.log]
    clock_tree_slow PASS  [107 s, build/tre_engine/own/clock_tree_slow.log]
    clock_tree_fast PASS  [111 s, build/tre_engine/own/clock_tree_fast.log]

* Vt: no SLVT cell in the nine netlists from synthesis to the final
  database, the Vt ECO's included; the final netlist is 90.6% LVT and 9.4%
  RVT of 442,771 instances.
* Scan shift: all eight chains shift exactly in a full simulation of the
  final netlist (442,771 cells, 5,418 cycles, 2,564 s in Icarus, slowed by
  the sign-off run beside it).
* Clock tree at SS: ``clk`` 18,409 registers, late insertion 325.7 to
  395.9 ps, skew 70.3 ps, the 272 port registers within 16.5 ps of their
  mean of 341.6 ps; ``ring_clk`` 105.1 to 119.1 ps, skew 14.1 ps. At FF:
  ``clk`` 182.4 to 225.8 ps, skew 43.4 ps, port registers within 9.4 ps.
  Utilization 65.3% of the core.
* ``make power-sources``: ``signoff/power_sources.toml`` matches the final
  DEF.

Hand-off views
--------------

``make views`` and ``make check-views`` ran on the final database beside the
sign-off run and both ended ``VIEWS PASS`` in all four models. The models'
clock to output lies up to 8.2 ps above the block's own timing at SS
(``scan_out[6]``; R18's views: 7.7 ps), 5.4 ps at TT and 3.8 ps at FF, within
the check's 10 ps (``build/tre_engine/views_work/check_views.txt``).

Sign-off
--------

``signoff run signoff/tre_engine.toml --release -j 7 --out
build/signoff/release`` ran on the final database. A run with
``--release --record`` is refused ("CI and releases compare figures with the
record; write it in a run of your own"), so a ``--record`` run at ``-j 7``
was started beside it, with the own checks and the views. Together they ran out of memory (47 GB and the 24 GB
swap file), and the kernel killed the record run's Yosys in its ``rtl`` check
(``read_slang: yosys exited with -9``). That run was stopped, and the release
run went on alone. Its lines, as far as it ran before this record was
written:

.. code-block:: text

    PASS  lock, size, design, structure, bench, coverage, grid, lvs, macros,
          equiv, placement, gatesim, electrical, parasitics, slack (48 of 48),
          corners (11 of 11), drc, mutants (survivors 3, 12 and 21)
    FAIL  crossings    6 of 7 items passed
          fail reset/rst_n: core_reset_in_ring.sync_rst_n: matches no crossing
          that an earlier entry has not taken
    N/A   rebuilt, frozen, antenna

The crossings failure was in the configuration, not the design. Since the
ring node's view of the core reset became a two-flop synchronizer without an
asynchronous clear, ``rst_n`` reaches only its first stage, so no crossing
from ``rst_n`` ends on ``core_reset_in_ring.sync_rst_n``. The reset entry
still named it. With the name removed (commit a1b93d3),
``signoff run signoff/tre_engine.toml --only crossings -j 2 --out
build/signoff/crossings`` passed 7 of 7 in 131 s. The crossings check reads
the routed database, so CI's early sign-off does not run it, and the stale
name went unseen until this run.

The release run's remaining checks (timing audits, rtl, routing, power, ir,
clocks, sdc, constrained, exceptions, goals, faults and record) had not
reported when the session ended, so R19 has no verdict, no SIGNOFF PASS and
no renewed ``runs/signoff.csv``.

What was not checked
--------------------

* No whole sign-off run has passed on R19, and none has run with the
  mended crossings entry.
* ``runs/signoff.csv`` still holds the figures recorded on R17.
* The clean-checkout ``make signoff``, the release run and the tag ``v1.1``.
* The figures above are the flow's and the own checks' readings on the
  flow's extraction, and sign-off's for the checks listed. Timing with the
  register files rests on their typical-only view (estimates).
