include = ["signoff/dbf_r2.limits.toml", "signoff/bumps_r2.toml", "signoff/dbf_common.toml"]
design = "designs/dbf_eco2_r2.json"
name = "dbf_eco2_r2"

[files]
synth = "build/dbf_eco2_r2/synth/dbf.v"
def = "build/dbf_eco2_r2/final/dbf.def"
gds = "build/dbf_eco2_r2/final/dbf.gds"

# REVISION OF THE DERIVATIVE
# The derivative has no spares, so the revision places cells of the spare
# mix in the fill beside the registers that it changes, on the derivative's
# final layout, and wires them. No cell of the layout moves.
[frozen]
start = "build/dbf_r2/final/dbf.def"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "V8", "M9"]
reason = "eco2_r2 is the BIST result crossing of eco2 on the derivative's release 1.4 layout: cells are added in the fill and wired on M1 to M7, and every standing cell, pin and the upper grid stay"

[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/dbf_eco2_r2/dbf.lef"
built = "build/dbf_eco2_r2/views/dbf.lef"

[[rebuilt]]
committed = "handoff/dbf_eco2_r2/dbf_*.lib"
built = "build/dbf_eco2_r2/views/dbf_*.lib"
