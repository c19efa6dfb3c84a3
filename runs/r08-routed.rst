R08: the frozen RTL routed to GDS
=================================

R08 builds commit 9e34b44 (frozen RTL 23f24e0) from a clean build folder with
``make gds`` and then runs the whole sign-off on it. The flow stages are the
main line's, with setup repair left out after placement because a pass after
the tree had made no progress in 40 minutes in R07. Synthesis, floorplan and
placement gave exactly R07's figures (145,176 cells, 19,957.7 um2, placement
WNS -178 ps), since the flow repeats at a fixed thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - synthesis
     - 1,238
     - 
     - 
     - 
     - 145,176 cells
   * - global placement
     - 1,536
     - -323
     - 
     - 
     - 
   * - placement with repair
     - 1,575
     - -178
     - -222
     - -4.3 (ideal clocks)
     - 154,249 instances, 59% utilization
   * - clock tree and hold repair
     - 999
     - -233
     - -182
     - +6.2
     - 939 buffers in the core tree, 3,198 hold buffers
   * - global routing and repair
     - 700
     - -263
     - -385
     - +10.0
     - no overflow, 1,172.5 mm
   * - detailed routing
     - 6,385
     - 
     - 
     - 
     - 0 violations after 5 iterations, 933.0 mm, 1,723,067 vias
   * - fill and extraction
     - 621
     - -320
     - -411
     - +2.7
     - 254,588 fillers and decaps, 61% utilization

Timing in the last row is the final stage's own report from extracted
parasitics. The router's first iteration left 57,542 violations, then 8,514,
6,747, 184, 1 and 0::

    [INFO DRT-0199]   Number of violations = 184.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Detailed routing held up to 44 GB of the machine's 47 GB on 12 threads, so a
run beside it must stay small in memory.

Two stage faults were met and fixed on the way: the router rejects
``-bottom_routing_layer`` (DRT-0509) and takes its layers from
``set_routing_layers`` alone, and filler placement stopped with DPL-0050
because LVT rows had no LVT filler in its list.

The layout picture is ``runs/img/layout.png``.

Sign-off
--------

The whole run (``signoff run signoff/tre_engine.toml -j 8 --record``) passed
size, design, bench, coverage, mutants, structure, placement, grid, crossings,
macros, gatesim, power, corners, drc, lvs and equiv on the routed design. Its
parasitics check failed on setup and on slew::

    fail setup/func/SS: -0.31997 ns (at least 0), lane_slice[0].lane_unit.due_set.due[37]$_SDFF_PN0_/QN
      to lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_/D; 4470 of 35691 endpoints miss, by 410.7 ns in all
    fail slew/func/FF: 12 pins over; worst lane_slice[0].lane_unit.flags.gsize[195][1]$_SDFFCE_PN0P_/SE 0.3236 ns (at most 0.32)

The own checks on R08: no SLVT cell at any stage, the scan shift simulation
passes all eight chains (413,441 cells with fill, 1,418 s in Icarus), the
reset simulation passes, and the clock check reads 66.5 ps of skew and 337.3
to 403.8 ps of insertion at the slow corner (53.3 ps and 187.0 to 240.2 ps at
the fast one), with port registers within 11.7 ps of the mean. The floorplan
check fails at 97.8% utilization because it counts the fill and decap cells. LVS on ASAP7 traces the GDS's metal and vias to
the cells' pins, with the register files taken as their LEF pins. The checks
still running when this record was written are listed as open in
``signoff/pending`` with what is known of them.

Open
----

Setup is 320 ps short at the slow corner after routing, on the paths that R07
named. R09 shows that the ABC area script gains most of that at synthesis, so
the next run takes it, with the outline held at the frozen size.
