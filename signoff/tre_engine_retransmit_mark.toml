# Sign-off configuration of release 1.1: the retransmit mark ECO (design review B6) on release 1.0's
# final database
include = ["signoff/tre_engine.limits.toml", "signoff/power_sources.toml", "signoff/tre_engine.common.toml"]
name = "tre_engine-retransmit_mark"

# The frozen RTL and bench with eco/retransmit_mark.rtl.patch and eco/retransmit_mark.tb.patch, as
# make mark-sources writes them
design = "build/retransmit_mark/design.json"

# The ECO's start and its result, as make mark writes them
[vars]
start = "build/tre_engine/final"
eco = "build/retransmit_mark/eco_spare"

# The patched RTL synthesized, for equiv and gatesim
[files]
synth = "build/retransmit_mark/synth.v"
odb = "$eco.odb"
gds = "$eco.gds"

# New cells only. Each head_fresh flip-flop is a new sink of its lane head's clock leaf, and the fill
# around the 76 new cells is laid again; every other start cell keeps its place and master.
[frozen]
start = "$start.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["lane_slice[0].lane_unit.lane_pop.head_fresh$_DFF_P_", "lane_slice[1].lane_unit.lane_pop.head_fresh$_DFF_P_", "FILLER_*"]
reason = "each lane's head_fresh flip-flop is a new clock sink; fill cells are removed and laid again round the new cells; signals route on M2 to M7, so the supply mesh above them stays as it is"
