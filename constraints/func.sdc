set dbf_mode func
source constraints/common.tcl
