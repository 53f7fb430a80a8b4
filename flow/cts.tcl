source flow/settings.tcl
source flow/clock_tree.tcl
read_libraries {SS FF}
read_db $build_dir/spares.odb
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook cts_setup

# FAR GATED REGISTERS
if {$gate_copy_reach > 0} {
  copy_far_gates $gate_copy_reach $gate_copy_slack
}

# CLOCK TREE
# The macros are left out of the tree. As sinks they were balanced with
# the registers and then lagged them by a buffer, which the macros' 55 ps
# input hold could not afford.
set sram_clock_sources [detach_sram_clocks]

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean clock value, which is nearly three times the resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -max_slew $clock_sink_slew {*}$clock_tree_options
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement
size_clock_gates

# SRAM CLOCK PINS
# The legalizer takes the channel blockages as full, and would push the
# chain buffers out of the channels, 84 um away from the north band's
# clock pins. The blockages have done their work in global placement, so
# they are removed here, and the chain buffers are fixed in place.
attach_sram_clocks $sram_clock_sources $sram_clock_lead $sram_lead_tolerance
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_mode func

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# OTHER MODES
# BIST runs at the core period with its own SRAM port mux, and shift opens
# the scan inputs, so both get setup and hold repair of their own. The
# last pass in func takes back what they cost there.
read_mode bist
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin
read_mode func
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency > $build_dir/reports/cts_latency.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/cts_hold.txt
report_design_area

source_hook cts
write_stage cts
