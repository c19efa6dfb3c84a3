# Sign-off settings of tre_engine that the block and its ECOs share
patience = 4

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
to = ["core_reset.first_stage", "core_reset.sync_rst_n", "core_reset_in_ring.first_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by tre_reset_sync in the core domain; the ring domain's view is a two-flop synchronizer without an asynchronous clear, so rst_n reaches only its first stage's D pin there"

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

[[allow]]
what = "unread_input"
names = [
  "ack0_data[11]", "ack0_data[12]", "ack0_data[13]", "ack0_data[14]", "ack0_data[15]", "ack0_data[16]",
  "ack0_data[17]", "ack0_data[18]", "ack0_data[19]", "ack0_data[20]", "ack0_data[21]", "ack0_data[22]",
  "ack0_data[23]", "ack0_data[24]", "ack0_data[25]", "ack0_data[26]", "ack0_data[27]", "ack0_data[28]",
  "ack0_data[29]", "ack0_data[30]", "ack0_data[31]", "ack1_data[11]", "ack1_data[12]", "ack1_data[13]",
  "ack1_data[14]", "ack1_data[15]", "ack1_data[16]", "ack1_data[17]", "ack1_data[18]", "ack1_data[19]",
  "ack1_data[20]", "ack1_data[21]", "ack1_data[22]", "ack1_data[23]", "ack1_data[24]", "ack1_data[25]",
  "ack1_data[26]", "ack1_data[27]", "ack1_data[28]", "ack1_data[29]", "ack1_data[30]", "ack1_data[31]"
]
reason = "ack bits 31:11 are reserved and ignored by the interface"

[[allow]]
what = "unread_input"
names = [
  "ack0_data[52]", "ack0_data[53]", "ack0_data[54]", "ack0_data[55]", "ack0_data[56]", "ack0_data[57]",
  "ack0_data[58]", "ack0_data[59]", "ack0_data[60]", "ack0_data[61]", "ack0_data[62]", "ack0_data[63]",
  "ack1_data[52]", "ack1_data[53]", "ack1_data[54]", "ack1_data[55]", "ack1_data[56]", "ack1_data[57]",
  "ack1_data[58]", "ack1_data[59]", "ack1_data[60]", "ack1_data[61]", "ack1_data[62]", "ack1_data[63]"
]
reason = "only the low 20 bits of the ack sequence are used, by the interface"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]",
  "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]",
  "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]",
  "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]",
  "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]",
  "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]",
  "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]",
  "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
  "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"
]
reason = "command bits 11:9 and 63:14 are reserved and ignored by the interface"

# The spare cells (spare_*) need no [[allow]] entry: with their inputs on tie cells and their outputs
# open, the structure check finds nothing in them, and an entry that matches no finding fails it.
