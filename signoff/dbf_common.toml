# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first placement"

# POWER
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 1.21

# PORT BUDGETS SET BY THE PROJECT
# Scan ports carry no functional data, so in func and bist they get the
# output budget of the core interfaces. In shift the tester owns every
# port at 10 ns and takes 40% of the period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["smp_out_tag[0]", "smp_out_tag[1]", "smp_out_tag[2]"]
reason = "reserved bits of the output tag, 0 by the interface"

[[allow]]
what = "unread_input"
names = ["smp_in_tag[0]", "smp_in_tag[1]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "reserved bits of the input tag and of the widest register, ignored by the interface"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_q"]
reason = "core reset port, synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.meta_q"]
reason = "register reset port, synchronized in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["config_request_q", "core_busy_q", "core_in_reset_q", "order_request_q", "u_bist.busy"]
reason = "core to register: four-phase requests of the configuration and order events, and live status levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.bist_start_q", "u_csr.config_ack", "u_csr.record_order_ack", "u_csr.sample_order_ack"]
reason = "register to core: four-phase BIST start and the acknowledges of the configuration and order events"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_shadow"]
to = ["picture_config_q"]
reason = "the shadow configuration is held from the request until the core has taken it under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.complete", "u_bist.fail"]
to = ["u_csr.bist_pass_q", "u_csr.bist_fail_q"]
reason = "the BIST result changes only when a test starts or ends, and the register unit captures it once the synchronized busy has fallen and holds start low until then; a core reset keeps it in eco2 and the derivative, and clears it in the base and eco1, which can lose a passing result in the 15 ns before the capture"
