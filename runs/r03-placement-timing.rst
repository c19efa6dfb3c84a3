R03: placement with timing repair on the first complete RTL
===========================================================

The netlist of commit ac8c4a6 (131,500 cells, 16,500 flip-flops, no SLVT) went
through the floorplan, the power grid, the scan-flop swap, timing-driven global
placement and the new detailed stage. It is the first run of the whole lane
pipeline.

Global placement ended at 60% utilization of the core, and the stage's own
report at the slow corner read::

    [INFO GPL-1002] Placed Cell Area            19549.9859
    worst slack max -651.88
    tns max -3050783.50
    Design area 20640 um^2 60% utilization.

Legalization passed this time (largest move 44.1 um, HPWL +2%). Setup repair
at the slow corner then ran on 10% of the 8,931 failing endpoints::

    Iteration | ... |   WNS     |    TNS      | ... | Endpts | Endpoint
           0* | ... | -2271.020 | -1934506.6  | ... |   8931 | lane_slice\[1\].lane_unit.pacing.first_high\[22\]$_DFF_P_/D
        final | ... | -1212.855 | -1578730.9  | ... |   8828 | lane_slice\[1\].lane_unit.pacing.first_high\[22\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 284 hold buffers.

The worst slack at the start of repair (-2,271 ps) is far below the global
stage's -652 ps on what should be nearly the same placement. The two figures
were not reconciled in this run. Hold at the fast corner closed at +10.7 ps by
the repair's own estimate.

The stage then failed its placement check::

    [WARNING DPL-0004] Placed in rows check failed (2282).
     PHY_EDGE_ROW_0_2_Left_556
    [ERROR DPL-0033] detailed placement checks failed.

Every one of the 2,282 cells is an end cap or tap that the tap stage put right
against a macro, inside the 1.08 um hard keep-out round it. The keep-out and
the rows disagreed, because the tap stage cut rows with no halo. The floorplan
now cuts the rows at the halo, and the channels between state macros grow from
14 to 16.2 um so that 14 um of rows remain between two halos and every channel
row still gets taps. The detailed stage now writes its database before its
checks, so that a failed check can be diagnosed from it.

Timing is the open problem. The worst endpoints are in the first pacing
multiply (``pacing.first_high``), the cycle-5 window loop and the calendar's
count loop, and placement adds about 800 ps to the -415 ps that the netlist
showed with zero wire. The RTL changes that followed this run (registered
slot-width shifts, copies of the forwarding select, a registered flag-array
write) are in R04.

Not run: clock tree, routing and sign-off.
