# Sign-off configuration of tre_engine as built here
include = ["signoff/tre_engine.limits.toml", "signoff/power_sources.toml", "signoff/tre_engine.common.toml"]
design = "design.json"

[files]
synth = "build/tre_engine/synth.v"
odb = "build/tre_engine/final.odb"
gds = "build/tre_engine/final.gds"
