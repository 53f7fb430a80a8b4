set dbf_mode shift
source constraints/common.tcl
