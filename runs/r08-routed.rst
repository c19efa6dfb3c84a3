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

The first whole run (``signoff run signoff/tre_engine.toml -j 8 --record``)
judged every check but routing, goals and the record, and was then stopped
by the machine's out-of-memory killer: the command itself held 27 GB beside
our other jobs. The second whole run, with pending rows from the first, gave:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
       crossings, placement, macros, grid, power, drc, lvs, corners,
       parasitics, sdc, constrained, exceptions, goals; routing passed all
       seven of its own items
   * - N/A
     - rebuilt, frozen, faults (nothing listed), levels (no hardened block),
       antenna (the kit has no rules), record (16 figures written to
       ``runs/signoff.csv``)
   * - OPEN
     - slack, electrical, clocks, ir, rtl

The verdict line reads SIGNOFF FAIL, for one reason beyond the open items:
routing had a pending row from the first run, which it no longer needed, and
that row is now removed. The misses, as the command reported them::

    fail setup/func/SS: -0.31997 ns (at least 0), lane_slice[0].lane_unit.due_set.due[37]$_SDFF_PN0_/QN
      to lane_slice[0].lane_unit.lane_pop.head_retx$_DFFE_PP_/D; 4470 of 35691 endpoints miss, by 410.7 ns in all
    fail slew/func/FF: 12 pins over; worst lane_slice[0].lane_unit.flags.gsize[195][1]$_SDFFCE_PN0P_/SE 0.3236 ns (at most 0.32)
    fail slew/func/TT: 169.61 ps (at most 60), registers.copy[0].slot_shift_copy[3]$_DFF_P_/CLK; 122 of 17453 pins over
    fail drop/VDD: 3.6567 % (at most 3), 25.6 mV at lane_slice[1].lane_unit.banks.g_bank[0].rtt_macro.macro (55.48, 142.224)
    fail drop/VSS: 5.2107 % (at most 3), 36.5 mV at lane_slice[1].lane_unit.banks.g_bank[0].window_macro.macro (6.34, 141.84)
    fail registers: 7778 of 15062 registers' next states differ from the RTL

Setup is met at TT (+145.3 ps) and FF and in shift mode, and hold is met at
every corner in both modes.

The clock slew comes from three places. The configuration copies' clock gates
drive registers along a whole lane, and the tree below them has leaf nets up
to 190 um wide (170 ps). Leaf clusters of 20 sinks within 40 um reach 62 to
80 ps. The register files' clock pins, hung on the nearest leaf net, load it
to 106 ps. The IR drop peaks at lane 1's register files, whose 44 M4 rails a
net were crossed only once or twice by the 5.4 um M5 straps.

In the RTL comparison 3,733 registers of the RTL and 2,954 of the final
netlist have no partner, most of them elements of register arrays
(``flags.age``, ``calendar.count``, the stage arrays), although many carry the
same names on both sides. Every next state that depends on them is then not
shown equal. The final netlist is proved equal to the synthesized one
(equiv), and the bench passes on both (gatesim), so we read this as a pairing
failure, not a functional difference; it stays open until the comparison
passes.

The own checks on R08: no SLVT cell at any stage, the scan shift simulation
passes all eight chains (413,441 cells with fill, 1,418 s in Icarus), the
reset simulation passes, and the clock check reads 66.5 ps of skew and 337.3
to 403.8 ps of insertion at the slow corner (53.3 ps and 187.0 to 240.2 ps at
the fast one), with port registers within 11.7 ps of the mean. The floorplan
check, once it left fill and decap out, reads 60.8% against its 70% ceiling.
LVS on ASAP7 traces the GDS's metal and vias to the cells' pins, with the
register files taken as their LEF pins.

Open
----

Setup is 320 ps short at the slow corner after routing. R09 shows that the ABC
area script gains part of it at synthesis, and R10 that one-hot search results
do not. The tree stage, the grid and the repair margins have been changed for
the clock slew, the drop and the slew misses, and need the next full run.
