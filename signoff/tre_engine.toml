# Sign-off configuration of tre_engine as built here
include = ["signoff/tre_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tre_engine/synth.v"
odb = "build/tre_engine/final.odb"
gds = "build/tre_engine/final.gds"

# Technology set-up without the SLVT views, written by flow/tech_setup.py
[platform]
lef = ["build/tech/lef/asap7_tech_1x_201209.lef", "build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
gds = ["build/tech/gds/asap7sc7p5t_28_L_220121a.gds", "build/tech/gds/asap7sc7p5t_28_R_220121a.gds"]
netlist = ["build/tech/netlist/asap7sc7p5t_28_L.cdl", "build/tech/netlist/asap7sc7p5t_28_R.cdl"]

[[mode]]
name = "func"
sdc = ["constraints/tre_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_engine.shift.sdc"]

# The kit's macro has the wrong ports in its shipped model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan flops are swapped and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL declares the ports with outputs tied low"

# Register ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["ring_bridge.response_toggle", "ring_node.request_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-flop tre_sync"

[[crossing]]
scheme = "qualified"
from = ["ring_node.request_index", "ring_node.request_write", "ring_node.request_data", "ring_node.request_dropped"]
to = ["ring_bridge.access_index", "ring_bridge.access_write", "ring_bridge.access_data", "ring_bridge.access_dropped"]
reason = "the request is held from its toggle until acknowledged, and the core side loads it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["ring_bridge.response_data", "ring_bridge.response_error"]
to = ["ring_node.reply_data", "ring_node.reply_status"]
reason = "the response is held from the acknowledge toggle until the next request, and the ring side loads it on the synchronized acknowledge toggle"

# Resets, each released through a two-flop synchronizer in its own and in the other domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage", "core_reset.sync_rst_n", "core_reset_in_ring.first_stage", "core_reset_in_ring.sync_rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by tre_reset_sync in the core and the ring domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset.first_stage", "ring_reset.sync_rst_n", "ring_reset_in_core.first_stage", "ring_reset_in_core.sync_rst_n"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released by tre_reset_sync in the ring and the core domain"

# Outputs and inputs that the interface leaves constant or unread
[[allow]]
what = "constant_output"
names = ["rel_data[14]", "rel_data[15]"]
reason = "descriptor bits 15:14 are 0 by the interface"
