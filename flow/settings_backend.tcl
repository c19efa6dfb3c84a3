# Flow settings of the clock tree, routing and the own sign-off bounds, by stage

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# Leaf clusters of 14 sinks within 30 um: clusters of 20 within 40 um gave leaf nets up to 80 ps of
# slew at TT in R08, against sign-off's 60
set clock_cluster_size 14
set clock_cluster_diameter 30
# Clock gates whose registers spread wider than the limit are cloned by bucket
set clock_spread_limit 60
set clock_spread_bucket 50

# Design repair after global routing and in the ECO keeps 10% below Liberty's slew and
# capacitance limits, because extraction put 12 scan-enable pins 1% over the slew limit at FF
# in run R08 after a repair without margin
set repair_slew_margin 10
set repair_cap_margin 10

# Setup repair after the tree and after global routing, each with a margin for the stages still
# to come (R08 lost 30 ps in global routing and 57 at extraction). In run R07 a pass over 3,851
# failing endpoints after the tree gave no progress line in 40 minutes; since R15 placement leaves
# none, so the passes are few and bounded.
set repair_setup_passes 10
set repair_setup_tns 100
set cts_setup_margin 40
set grt_setup_margin 25

# ECO on the routed database: a few setup passes when no more than the limit of endpoints miss, then
# hold. Endpoints that hold repair leaves (RSZ-0064) get a delay cell each, up to the limit, where
# at least the setup slack (ps) that the cell costs at SS is left.
set eco_setup_endpoint_limit 200
set eco_setup_passes 3
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_mend_limit 200
set eco_hold_mend_setup 40

# Routing
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set route_threads 12
# An extra round of congestion removal took 2.5 minutes in run R06
set route_congestion_rounds 20
set route_end_iteration 64

# Own sign-off bounds (ps, %)
set clock_insertion_limit 450
set clock_skew_limit 124
set port_offset_limit 62
set final_utilization_limit 75
