source flow/settings.tcl
read_db $build_dir/floorplan.odb
set ir_dir $build_dir/ir
file mkdir $ir_dir

# BUMPS
# A 50 um checkerboard over the die, VDD where the row and column sum is
# even. Each bump lands on a 16 um pad, and the pad's footprint on the M9
# straps of its own net is the source.
set bump_pitch 50.0
set pad_size 16.0
set supply 0.7
set block [ord::get_db_block]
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

# FEED POINTS
# Three points on each M9 strap of the pad's own net whose centre line
# lies under the pad, as the [power] table of sign-off's configuration.
set feed [open $ir_dir/bumps.toml w]
puts $feed "# Written by flow/bumps.tcl through make bumps from the floorplan; regenerate, do not edit."
puts $feed "\[power\]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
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
      foreach offset {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / $dbu}] [expr {$y + $offset}]]
      }
    }
  }
  puts $feed "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "FEED $net_name [llength $points] points"
}
close $feed
