set dbf_mode bist
source constraints/common.tcl
