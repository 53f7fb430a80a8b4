source flow/settings.tcl
read_libraries {TT}
read_db $build_dir/floorplan.odb
read_sdc $constraints
source $platform/setRC.tcl
set ir_dir $build_dir/ir
file mkdir $ir_dir

# The kit's M8 and M9 carry no resistance, which stops the drop analysis.
# They get the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ROUGH PLACEMENT
# The floorplan has no cell places, so the cells are spread by a quick
# placement that is not saved. It puts their current where the logic band
# will carry it.
set_dont_use $dont_use_cells
global_placement -density $place_density -skip_io
detailed_placement

# POWER
# Full load: every data net toggles at 0.2 a cycle and every root gate is
# open. Each 256x256 macro stands at its accessed 5 mW. The others keep
# their Liberty clock power (3.79 mW at 1.41 GHz), which is already above
# their accessed 3 mW.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power > $ir_dir/power.rpt
set block [ord::get_db_block]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    set power 5.0e-3
  } elseif {$master in $sram_masters} {
    set power 3.79e-3
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}
puts [format "POWER macros %.1f mW" [expr {$macro_power * 1e3}]]

# Without a clock tree a gate's whole switching power sits in the gate,
# 2 mW in one cell for the store's root gate. It is spread over the
# gate's loads, where the tree will carry it.
set added {}
set moved 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [sta::instance_power [get_cells [$inst getName]]] internal switching leakage total
  dict set added $inst [expr {[dict exists $added $inst] ? [dict get $added $inst] : 0.0}]
  dict set gate_power $inst [expr {$internal + $leakage}]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$load getMaster] isBlock]} {
      lappend loads $load
    }
  }
  if {![llength $loads]} continue
  set share [expr {$switching / [llength $loads]}]
  foreach load $loads {
    dict set added $load [expr {([dict exists $added $load] ? [dict get $added $load] : 0.0) + $share}]
  }
  set moved [expr {$moved + $switching}]
}
dict for {inst extra} $added {
  if {[dict exists $gate_power $inst]} {
    set power [expr {[dict get $gate_power $inst] + $extra}]
  } else {
    set power [expr {[lindex [sta::instance_power [get_cells [$inst getName]]] 3] + $extra}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "POWER %.1f mW of clock gate switching spread over their loads" [expr {$moved * 1e3}]]

# DROP
# The bump sources come from flow/bumps.tcl on the same floorplan.
set report [open $ir_dir/floorplan.rpt w]
foreach net_name {VDD VSS} {
  with_output_to_variable drop {
    analyze_power_grid -net $net_name -vsrc $ir_dir/$net_name.src \
      -voltage_file $ir_dir/$net_name.voltage.csv -error_file $ir_dir/$net_name.errors.txt
  }
  puts $drop
  puts $report "$net_name\n$drop"
}
close $report
