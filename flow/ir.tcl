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

# BUMPS
# A 50 um checkerboard over the die, VDD where the row and column sum is
# even. Each bump lands on a 16 um pad, and the pad's footprint on the M9
# straps of its own net is the source.
set bump_pitch 50.0
set pad_size 16.0
set supply 0.7
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set vdd_sources [open $ir_dir/VDD.src w]
set vss_sources [open $ir_dir/VSS.src w]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      puts $vdd_sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $supply]
      lappend bumps VDD $x $y
    } else {
      puts $vss_sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size 0.0]
      lappend bumps VSS $x $y
    }
  }
}
close $vdd_sources
close $vss_sources
puts "BUMPS $columns x $rows at $bump_pitch um"

# Feed points for sign-off: three points on each M9 strap of the pad's own
# net whose centre line lies under the pad, written as a [power] table.
set feed [open $ir_dir/sources.toml w]
puts $feed {[power]}
foreach net_name {VDD VSS} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach {net x y} $bumps {
    if {$net ne $net_name} continue
    set left [expr {round(($x - $pad_size / 2) * $dbu)}]
    set right [expr {round(($x + $pad_size / 2) * $dbu)}]
    set bottom [expr {round(($y - $pad_size / 2) * $dbu)}]
    set top [expr {round(($y + $pad_size / 2) * $dbu)}]
    foreach strap $straps {
      lassign $strap strap_left strap_right strap_bottom strap_top
      set centre [expr {($strap_left + $strap_right) / 2.0}]
      if {$centre < $left || $centre > $right || $strap_top <= $bottom || $strap_bottom >= $top} continue
      set centre [expr {$centre / $dbu}]
      foreach offset {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
      }
    }
  }
  puts $feed "sources.$net_name = \[[join $points {, }]\]"
}
close $feed

# DROP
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
