source flow/settings.tcl
read_libraries {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook eco_setup

# EXTRACTED TIMING
# The global routes' estimate read hold 8 ps met at FF, where the extracted
# routes miss it at the macros' inputs, so hold is repaired once more on
# extracted wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min
report_tns -min
remove_fillers

# HOLD REPAIR
# Cells that stand keep their places, so only the new hold buffers are
# placed, and only their nets are routed again.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "ECO placed [llength $added] hold buffers"

# ROUTE AND FILL
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_setup.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_electrical.txt
report_design_area

source_hook eco
write_stage eco
