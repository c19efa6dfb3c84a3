# Sign-off configuration of the metal-only spare ECO rel_valid_test_hold, on the final database
include = ["signoff/tre_engine.limits.toml", "signoff/power_sources.toml", "signoff/tre_engine.common.toml"]
name = "tre_engine-eco_spare"

# The frozen RTL with eco/rel_valid_test_hold.rtl.patch, as make eco-spare-rtl writes it
design = "build/eco_spare/design.json"

# The ECO's start and its result, as make eco-spare writes it
[vars]
start = "build/tre_engine/final"
eco = "build/eco_spare/eco_spare"

# The synthesized netlist of the RTL with the change, for equiv and gatesim
[files]
synth = "build/eco_spare/synth.v"
odb = "$eco.odb"
gds = "$eco.gds"

# Only metal changes. Both used spares change their connections, and so does the release register,
# whose D moves to the new gate; all three keep their places and masters.
[frozen]
start = "$start.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_11_04_inv_l_4", "spare_11_04_nor2_r_9", "merge.rel_valid$_SDFF_PN0_"]
reason = "the patch's two gates take these spares in place, and the release register's D is reconnected to them; signals route on M2 to M7, so the supply mesh above them stays as it is"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
