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

# SETUP BY THRESHOLD SWAP
# Setup repair on the routed block takes back every step that moves a
# wire, so the last setup misses on extracted wires are closed by giving
# the slowest cell of each failing path its SLVT twin. The twins share
# their footprint and pins, so no wire changes. A cell whose paths have
# less than the guard of hold slack keeps its threshold.
extract_wires $build_dir/eco.spef
proc swap_setup_paths {margin guard} {
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    set cells {}
    foreach path $paths {
      set best ""
      set best_delay 0.0
      set arrival_before ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $arrival_before ne ""} {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
          set delay [expr {$arrival - $arrival_before}]
          if {$twin ne $master && ![get_property [lindex [get_lib_cells */$master] 0] is_sequential]
              && [llength [get_lib_cells -quiet */$twin]] && [get_property $pin slack_min] > $guard
              && $delay > $best_delay} {
            set best $cell
            set best_delay $delay
            set best_twin $twin
          }
        }
        set arrival_before $arrival
      }
      if {$best ne "" && [lsearch -exact $cells [get_full_name $best]] < 0} {
        lappend cells [get_full_name $best]
        replace_cell $best [lindex [get_lib_cells */$best_twin] 0]
        incr swapped
      }
    }
    if {![llength $cells]} {
      break
    }
  }
  puts "ECO swapped $swapped cells to SLVT in mode [file rootname [file tail $::constraints]]"
  report_worst_slack -max
}
swap_setup_paths $eco_setup_margin $eco_swap_hold_guard
read_mode bist
swap_setup_paths $eco_setup_margin $eco_swap_hold_guard
read_mode func

source_hook eco
write_stage eco

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_setup.txt
report_design_area
