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
