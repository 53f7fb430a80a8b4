source flow/settings.tcl
read_libraries {SS FF}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_mode func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook route_setup

# GLOBAL ROUTE
# M2 and M3 lose a share of their tracks to the cells' own pins and the
# rails' vias, so the global router takes them as partly full.
set_global_routing_layer_adjustment M2 $route_adjustment_low
set_global_routing_layer_adjustment M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M7 $route_adjustment_high
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_mode bist
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin
read_mode func
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

source_hook route
write_stage route

# REPORTS
# The database is written first, because extraction drops the router's
# patches. Both corners share one session here, which moves the port
# budgets' reference register, so the figures that sign-off compares come
# from the one-corner sessions of the ECO stage.
extract_wires $build_dir/route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
