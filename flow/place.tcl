source flow/settings.tcl
read_libraries
read_db $build_dir/scan.odb
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook place_setup

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/stitch.tcl

# PORT BUFFERS
# Every port gets its own buffer. Ports under case analysis are skipped by
# buffer_ports and get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# SRAM READ REPEATERS
# A macro's read data has no drive of its own in the timing views, and its
# far loads lie 100 to 250 um away in the logic band. The estimates price
# such a wire well under its extracted delay, and the resizer leaves the
# nets of macros alone, so each net whose farthest load is beyond the reach
# gets one buffer for the loads away from the pin. Incremental placement
# then finds its place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set farthest 0
    set far_loads {}
    set sum_x 0
    set sum_y 0
    foreach load [[$pin getNet] getITerms] {
      if {$load eq $pin} continue
      lassign [$load getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $sram_read_local} {
        lappend far_loads [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$farthest <= $sram_read_reach || ![llength $far_loads]} continue
    set x [expr {($pin_x + $sum_x / [llength $far_loads]) / 2.0 / $dbu}]
    set y [expr {($pin_y + $sum_y / [llength $far_loads]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $sram_read_buffer -load_pins [get_pins $far_loads] -location [list $x $y] \
      -buffer_name sram_read_$repeaters -net_name sram_read_net_$repeaters]
    set_dont_touch $buffer
    incr repeaters
  }
}
puts "SRAM READ REPEATERS $repeaters"
global_placement -incremental -timing_driven -routability_driven -density $place_density

# REPAIR
# Timing is repaired on a legal placement, so that legalizing the few
# cells that repair adds moves little.
estimate_parasitics -placement
repair_electrical
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_electrical
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt
report_design_area
set threshold_counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr threshold_counts $vt
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $threshold_counts]]
dict for {vt count} $threshold_counts {
  puts [format "cells %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cell_total}]]
}

source_hook place
write_stage place
write_def $build_dir/placed.def
