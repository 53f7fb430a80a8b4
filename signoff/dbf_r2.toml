include = ["signoff/dbf_r2.limits.toml", "signoff/bumps_r2.toml", "signoff/dbf_common.toml"]
design = "designs/dbf_r2.json"

[files]
synth = "build/dbf_r2/synth/dbf.v"
def = "build/dbf_r2/final/dbf.def"
gds = "build/dbf_r2/final/dbf.gds"

# OUTLINE
# Frozen at the derivative's RTL freeze (doc/floorplan.rst, section
# Derivative at R = 2), as the product's die area is in its limits.
[[goal]]
figure = "die_area_um2"
max = 104610                    # 406.944 x 257.04 um die at 66% starting utilization
