source flow/settings.tcl
read_libraries {SS FF}
read_db $build_dir/place.odb
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook cts_setup

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean clock value, which is nearly three times the resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -max_slew $clock_sink_slew {*}$clock_tree_options

# SRAM CLOCK PINS
# A macro's clock pin sits at the top of its pin edge, which in the north
# band is the die edge, 84 um from the logic. Each pin gets a buffer in the
# channel beside it, which keeps its slew within the macro's 227 ps limit
# and puts the pin about one buffer after its interface registers. Their
# 55 ps input hold is met by hold buffers: a lead over the registers, by
# moving the pins up the tree, stretched the clock wires and cost more
# setup than it saved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set offset [expr {round(($macro_halo_x + 0.5) * $dbu)}]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $offset : [$box xMin] - $offset - round(1.0 * $dbu)}]
  set y [expr {min($pin_y, [$box yMax] - round(2.0 * $dbu))}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
}
detailed_placement
set_propagated_clock [all_clocks]
repair_clock_nets

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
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
