R04: placement after the lane timing changes
============================================

The netlist of commit 1bad08f has the registered slot-width shifts in the
calendar, five copies of the lane's forwarding select, the flag-array write
from registers and the shared carry chain in the congestion-avoidance add. It
synthesized to 134,963 cells (18,902 um2 with the macros), 2.6% more than
R03, and the floorplan stage sized the core at 229.500 x 153.090 um with the
new 16.2 um channels.

Global placement read far worse than R03::

    worst slack max -3148.59
    tns max -25605586.00

The worst path ended on the scan enable of a calendar count flop, through a
chain of sixty BUFx12 buffers. The functional constraints left ``scan_en``
free, so the flow timed it at the core period into the scan enable of all
16,500 scan flops, and repair built that chain. The functional SDC now holds
``scan_en`` and ``test_mode`` at 0, as the plan's mode table says, and the
detailed stage ran again from the same global placement with it::

    Iteration | ... |    WNS    |    TNS     | ... | Endpts | Endpoint
           0* | ... | -1622.857 |  -515134.2 | ... |   4637 | lane_slice\[1\].lane_unit.pacing.first_high\[19\]$_DFF_P_/D
        final | ... |  -931.654 |  -352724.0 | ... |   4121 | lane_slice\[1\].lane_unit.pacing.first_high\[19\]$_DFF_P_/D
    worst slack max -909.47
    tns max -373107.12
    worst slack min 9.58
    Design area 21301 um^2 61% utilization.

Against R03 the worst slack improved from -1,213 to -909 ps and the total
from -1,579 to -373 ns. The failing endpoints fell from 8,828 to 4,121. Hold
at the fast corner is +9.6 ps after 298 hold buffers.

The worst path is now pure logic in the first pacing multiply::

    Startpoint: lane_slice[1].lane_unit.pacing.reciprocal_held[11]$_DFF_P_
    Endpoint: lane_slice[1].lane_unit.pacing.first_high[19]$_DFF_P_
         2   13.2   53.8   92.7 1099.7 v _154906_/Y (MAJx3_ASAP7_75t_L)
         2   14.3   74.8   69.4 1169.1 v _154924_/Y (MAJx2_ASAP7_75t_L)
         ...
                                2084.9   data arrival time
                                -909.5   slack (VIOLATED)

The 16 x 8 product ``srtt_held * reciprocal_held[15:8]`` is mapped as an
array of ripple carries, about 1.9 ns of MAJ and XNOR cells, with little wire.
The next step is to build the partial products as a carry-save tree in the
RTL (or to map multipliers with a Booth tree), which should bring this stage
under the 850 ps budget without adding a cycle.

The stage failed its placement check again, now on 2,000 end caps::

    [WARNING DPL-0004] Placed in rows check failed (2000).
     PHY_EDGE_ROW_0_2_Left_1483

They are exactly the end caps at the channel ends beside a macro (1,250 west
caps east of the ten macros, 750 east caps west of the six inner ones), and the
channels' 60% density cap covered them. With the caps moved past the halo and
two end-cap widths in a scratch copy of this database, ``check_placement`` is
clean. The floorplan now draws them so, and its check passes on the new
floorplan. A full placement with that floorplan has not been run.

Not run: clock tree, routing and sign-off.
