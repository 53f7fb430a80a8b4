include = ["signoff/dbf_r2.limits.toml", "signoff/bumps_r2.toml", "signoff/dbf_common.toml"]
design = "designs/dbf_r2.json"

[files]
synth = "build/dbf_r2/synth/dbf.v"
def = "build/dbf_r2/final/dbf.def"
gds = "build/dbf_r2/final/dbf.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/dbf_r2/dbf.lef"
built = "build/dbf_r2/views/dbf.lef"

[[rebuilt]]
committed = "handoff/dbf_r2/dbf_*.lib"
built = "build/dbf_r2/views/dbf_*.lib"
