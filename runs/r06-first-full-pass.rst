R06: first pass from synthesis to GDS
=====================================

R06 takes the RTL of commit 4d0ea61 through every stage for the first time:
synthesis with Booth-encoded multipliers, the floorplan with channel density
caps, scan swap, global placement, chain stitching, detailed placement with
port buffers and setup repair, the clock trees, global and detailed routing,
fill and the GDS. The flow scripts are those of branch ``r06-flow``, which
differs from 4f0beb6 only in the bounded setup repair of the clock tree and
routing stages.

Synthesis and placement
-----------------------

Booth encoding took the synthesized netlist to 135,933 cells (18,972 um2 with
the macros), 0.7% more than R04, and the core to 229.932 x 153.360 um at 54%.
The stitching stage built eight chains::

    scan_stitch: 17182 flops on clk, 82 on ring_clk
    scan_stitch: chain 0, 2454 flops, ends on lane_slice\[1\].lane_unit.pacing.first_low\[9\]$_DFF_P_
    scan_stitch: chain 7, 82 flops, ends on ring_node.request_index\[2\]$_SDFFE_PN0P_

Global placement estimated -329 ps, but detailed placement started its setup
repair at -1,926 ps and ended at -1,258 ps, worse than R04::

    Iter | ... |    WNS    |   StTNS    | ... | Worst
      0* | ... | -1926.415 |  -755403.8 | ... | lane_slice\[1\].lane_unit.pacing.first_high\[21\]$_DFF_P_/D
    final| ... | -1055.743 |  -486431.7 | ... | lane_slice\[1\].lane_unit.pacing.first_high\[21\]$_DFF_P_/D
    worst slack max -1257.69

The same multiply path read -94 ps on the global placement. Its cells had been
placed at the north end of the channels beside lane 1's macros, and the
detailed placer moved them by 32 to 42 um (``_179702_`` from (86.1, 155.0) to
(82.3, 112.6)), so every net of the product grew from about 2 fF to 10 to
25 fF. The channels carried a 60% density cap, which global placement does not
see and the detailed placer does. Legalizing the same global placement with the
caps removed moved no cell more than 5.5 um and kept the worst slack at
-402 ps, against a legalization with the caps that had not finished after
20 minutes. The floorplan now has no density caps (commit 8985cc6).

The Booth map did not remove the multiply path either: the partial products
are Booth encoded, but the final adder is mapped as a chain of MAJ cells, about
45 ps a bit.

Clock tree
----------

The register files' clock pins were hung on the nearest ungated leaf after the
tree was built (``cts: 928 leaf nets``; lane 1's calendar macro on
``clknet_leaf_245_clk_regs``, 14.9 um from its driver). The stage's own
``report_clock_latency`` printed 166 to 414 ps, but with both corners loaded it
takes the early end from the fast corner. The project's clock check, with the
slow corner alone and placement estimates, measured::

    clk: 17188 registers, late insertion 338.1 ps (registers.copy[1].rtt_shift_copy[3]$_DFF_P_)
         to 410.6 ps (lane_slice[1].lane_unit.stage_srtt[4][29]$_DFF_P_), mean 372.4 ps, skew 72.5 ps
    clk: 269 port registers, largest offset -12.9 ps at lane_slice[1].lane_unit.ack_in.capture_flow[3]$_DFF_P_
    ring_clk: 135 registers, late insertion 79.0 ps to 82.9 ps, mean 80.6 ps, skew 3.9 ps
    CLOCK TREE PASS

Setup repair after
the tree had not printed its second progress line after 33 minutes (4,452
failing endpoints at -1,395 ps), so R06 went on without it; setup repair after the tree and global
routing is now bounded to three passes. Hold repair inserted 2,645 buffers and
left +5.7 ps at the fast corner.

Global routing
--------------

Global routing could not remove its overflow. Each round took about
2.5 minutes, and each time it gave up the double-spacing rule of a clock net it
began its rounds again. A run with 100 rounds was stopped after 23 minutes,
and one with eight rounds after 43 minutes, still restarting. With the clock nets on
default rules, lower layer adjustments and eight rounds it ended at::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              886308        515324           58.14%             5 /  1 / 1106
    M3             1285402        758862           59.04%             1 / 12 / 20273
    M4             1008550        518738           51.43%             7 /  1 / 2787
    M5             1009080        356662           35.35%             1 / 11 / 13283
    M6              777576        302598           38.92%             5 /  1 / 1458
    M7              825645        174461           21.13%             1 / 11 / 11189
    Total          5792561       2626645           45.35%            20 / 37 / 50096
    worst slack max -2496.86

Nine tenths of the overflow is vertical, and all of it lies in two bands:
y = 40 to 60 um just north of lane 0's macro row and y = 100 to 120 um just
south of lane 1's, from the west edge to x = 100 um, with a little more at the
north and south ends of the calendar macros' channels (overflow summed over
20 um squares from the congestion report). The rows beside the macro rows
carry every net between the channels' registers and the lane logic, and in
R06 the channels' density caps had pushed the channel logic into those same
bands. The detailed router was not started, since with this overflow it could
not have finished in the session. R07's placement without the caps routed
globally with no overflow (see R07).

Sign-off checks on the clock-tree netlist
-----------------------------------------

``signoff run`` with the clock-tree database in place of the final one
(``--only logic,gatesim,size``) gave: size PASS (135,933 cells against
150,000), equiv PASS, gatesim PASS (22 of 22 runs on the netlist), structure
FAIL on two constant descriptor bits and 119 unread reserved input bits, which
the interface defines and were not yet listed, and crossings FAIL on the ring
handshake and reset crossings, which had no entries yet. Both are now listed
in the sign-off configuration with the interface's reasons, and a second run
of the two checks on the same netlist passed (structure 7 of 7, crossings 7 of
7).

The scan shift check ran on the same netlist (``flow/scan_shift_check.py
build/tre_engine/5_cts.v --chains 8 --scope full``) and passed: every chain
traced from its scan input to its scan output, 7 chains of 2,454 or 2,455
flops on ``clk`` and one of 82 on ``ring_clk``, and all 150,807 cells
simulated in Icarus for 5,070 shift cycles (24 minutes), each chain giving back
its pattern exactly::

    shift chain 6: 2615 bits out after 2455 cycles, inverted yes: exact
    shift chain 7: 2615 bits out after 82 cycles, inverted no: exact
    SCAN SHIFT PASS

Not run: detailed routing, fill, GDS, the whole sign-off, power and IR.
