R07: the frozen RTL through placement and the clock tree
========================================================

R07 builds commit 8985cc6: the lane's timing changes (the cycle-5 window and RTT
loops select late, the released end and the pop match are taken off the
cycle-4 path, flags and source entries are looked up for both candidate flows
side by side), the Icarus fixes of the calendar and the lane, and the
floorplan without channel density caps. The clock tree and routing stages use
the scripts of the main line at the time (three passes of setup repair).

Synthesis gave 145,176 cells and 19,957.7 um2 with the macros, 7% more cells
than R06, since the lane now computes candidates in parallel. The floorplan
stage sized the core at 235.818 x 157.410 um (die 240.138 x 161.730 um) at
53.9%.

Placement
---------

Without the density caps, legalization moved no cell more than 11.7 um
(55.2 um in R06), and setup repair started from -337 ps instead of -1,926 ps::

    [INFO RSZ-0094] Found 4106 endpoints with setup violations.
       0* | ... | -337.246 |  -337269.6 | ... | lane_slice\[1\].lane_unit.stage_flight\[5\]
    worst slack max -178.35
    worst slack min -4.27

.. list-table::
   :header-rows: 1

   * - Figure after placement repair
     - R04
     - R06
     - R07
   * - WNS (ps)
     - -909
     - -1,258
     - -178
   * - TNS (ns)
     - -373
     - -571
     - -222
   * - Placed utilization
     - 61%
     - 60.1%
     - 59.4%
   * - SLVT instances
     - 0
     - 0
     - 0

The stage's picture is ``runs/img/layout.png``: lane 0's four state macros
and calendar macro on the south edge, lane 1's on the north edge, and the
logic spread over the rest of the core, into the channels between the macros.

The worst groups after placement repair are all inside a lane (slack in ps,
endpoints, start and end register)::

    -178.3    3  lane_slice[0].lane_unit.due_set.due      lane_slice[0].lane_unit.lane_pop.head_segs
    -155.2   20  lane_slice[1].lane_unit.stage_window     lane_slice[1].lane_unit.stage_window
    -149.6    3  lane_slice[0].lane_unit.pacing.slot      lane_slice[0].lane_unit.calendar.write_position
    -113.5    9  registers.copy.slot_shift_copy           lane_slice[0].lane_unit.pacing.next_send
     -96.5  280  lane_slice[0].lane_unit.pacing.slot      lane_slice[0].lane_unit.calendar.count

They are the due set's pick into the pop head, the cycle-5 window loop, whose
20-bit add is mapped as a chain of MAJ cells, and the calendar insert. The
pacing multiplies no longer appear.

Clock tree
----------

The tree has 932 leaf nets. The stage's ``report_clock_latency`` printed 161 to
419 ps, the early end at the fast corner (see R06); the tree was not saved, so
the project's clock check did not measure it. Before repair the design stood
at -238 ps and -306 ns on 3,851 endpoints::

    [INFO RSZ-0094] Found 3851 endpoints with setup violations.
       0* | ... | -238.233 |  -306349.1 | ... |   3851 | lane_slice\[0\].lane_unit.pacing...

Setup repair with three passes was stopped after 40 minutes without a second
progress line, so that the machine could serve R06; the tree was not saved.


Global routing trial
--------------------

To see whether R06's congestion came from the floorplan or from its placement,
R07's placement was given a clock tree again (no repair) in a scratch session
and routed globally with the flow's layer adjustments and the clock nets on
default rules. It ended without overflow in 54 seconds, where R06 had 50,096
overflows after 15 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              827684        437925           52.91%             0 /  0 /  0
    M3             1241728        520264           41.90%             0 /  0 /  0
    M4              965757        351070           36.35%             0 /  0 /  0
    M5              957306         91347            9.54%             0 /  0 /  0
    Total          5475355       1550665           28.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1164427 um

The wire length fell from 1,856 mm in R06 to 1,164 mm. R06's bands of
overflow beside the macro rows were the cells that the channels' density caps
had pushed out, so the floorplan without the caps needs no further change for
routing. R07 then went on from its placement through the flow's own stages
with setup repair left out (branch ``r07-flow``).
