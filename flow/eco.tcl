source flow/settings.tcl
read_libraries {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_mode func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook eco_setup

# EXTRACTED TIMING
# Global-route estimates read hold met at FF where the extracted wires
# miss it, and they take no account of slew on the nets that a mode holds
# constant, so hold and the electrical limits are repaired once more on
# extracted wires.
extract_wires $build_dir/route.spef
report_worst_slack -min
report_tns -min
remove_fillers

# REPAIR
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_electrical
repair_timing -hold -hold_margin $eco_hold_margin
read_mode bist
repair_timing -hold -hold_margin $eco_hold_margin
read_mode shift
repair_timing -hold -hold_margin $eco_hold_margin
read_mode func

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked while the new ones are legalized, and the
# wires of every net on a changed cell are deleted so that only those nets
# are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "ECO placed [llength $changed] new or resized cells"

# ROUTE AND FILL
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fill_cells
global_connect
check_placement

source_hook eco
write_stage eco

# REPORTS
extract_wires $build_dir/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_setup.txt
report_design_area
