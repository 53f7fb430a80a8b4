include = ["signoff/dbf.limits.toml", "signoff/bumps.toml", "signoff/dbf_common.toml"]
design = "designs/dbf_eco2.json"
name = "dbf_eco2"

[files]
synth = "build/dbf_eco2/synth/dbf.v"
def = "build/dbf_eco2/final/dbf.def"
gds = "build/dbf_eco2/final/dbf.gds"

# METAL REVISION
# The revision is made on eco1's final layout, which is itself made on the
# product's base after that base is compared with the released digest.
[frozen]
start = "build/dbf_eco1/final/dbf.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "V8", "M9"]
reason = "eco2 is a metal revision of eco1, and so of the release 1.4 base: wires and vias on M1 to M7 change, every cell and the upper grid stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/dbf_eco2/dbf.lef"
built = "build/dbf_eco2/views/dbf.lef"

[[rebuilt]]
committed = "handoff/dbf_eco2/dbf_*.lib"
built = "build/dbf_eco2/views/dbf_*.lib"

# CROSSINGS OF THE REVISION
# The revision's registers are spare flops of the banks, which keep their
# names in the metal change: picture_request_q is spare_core_bank_flop_3,
# u_picture_request_sync.meta_q spare_reg_bank_flop_5, picture_ack_q
# spare_reg_bank_flop_0 and u_picture_ack_sync.meta_q spare_core_bank_flop_4
# (build/dbf_eco2/reports/eco_patch.txt).
[[crossing]]
scheme = "synchroniser"
from = ["spare_core_bank_flop_3"]
to = ["spare_reg_bank_flop_5"]
reason = "core to register: four-phase request of each finished picture (picture_request_q into u_picture_request_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["spare_reg_bank_flop_0"]
to = ["spare_core_bank_flop_4"]
reason = "register to core: acknowledge of the finished-picture request (picture_ack_q into u_picture_ack_sync)"
