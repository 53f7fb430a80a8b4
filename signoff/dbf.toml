include = ["signoff/dbf.limits.toml", "signoff/bumps.toml", "signoff/dbf_common.toml"]
design = "design.json"

[files]
synth = "build/dbf/synth/dbf.v"
def = "build/dbf/final/dbf.def"
gds = "build/dbf/final/dbf.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/dbf.lef"
built = "build/dbf/views/dbf.lef"

[[rebuilt]]
committed = "handoff/dbf_*.lib"
built = "build/dbf/views/dbf_*.lib"
