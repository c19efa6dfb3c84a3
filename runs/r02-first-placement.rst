R02: first placement fails to legalize
======================================

The 20:16 netlist (133,441 cells) was floorplanned at 54% utilization into a
core of 227.934 x 152.010 um (die 232.254 x 156.330 um) with the macro rows of
the plan, and placed with timing-driven global placement at a target density
of 0.62. Its netlist timing at the slow corner with zero wire was WNS
-415 ps, TNS -1,432 ns over 6,915 endpoints, and hold at the fast corner
-15.2 ps at the calendar macros' inputs.

Global placement finished, but the detailed placer could not legalize the
cells crowded at the RTT banks' pin edges::

    [INFO GPL-1002] Placed Cell Area            20342.4418
    [INFO DPL-0034] Detailed placement failed on the following 2396 instances:
    [INFO DPL-0035]  lane_slice\[0\].lane_unit.stage_srtt\[0\]\[147\]$_DFF_P_
    [INFO DPL-0035]  lane_slice\[0\].lane_unit.banks.rtt_read_data\[8\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The cells that failed are the RTT read-data registers and the srtt and rttvar
history beside the lane 0 RTT macros. Global placement pulls them against the
macros' pin edge, inside the 14 um channels whose partial blockage caps
density at 60%, and the default displacement limit of the detailed placer
left no legal site within reach. The next run allows a displacement of
1,500 sites and 300 rows and splits placement into a global stage, which CI
runs, and a detailed stage with timing repair.

The run took 2,039 s in placement and 1.9 GB.
