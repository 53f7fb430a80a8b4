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
# The M9 offset in flow/pdn.tcl puts the same number of straps under every
# pad of either net, and the run stops if the grid and the bumps disagree.
set feed_lines [list "# Written by flow/bumps.tcl through make bumps from the floorplan; regenerate, do not edit." "\[power\]"]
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
  set pad_straps {}
  foreach {net x y} $bumps {
    if {$net ne $net_name} continue
    set covered 0
    set left [expr {round(($x - $pad_size / 2) * $dbu)}]
    set right [expr {round(($x + $pad_size / 2) * $dbu)}]
    set bottom [expr {round(($y - $pad_size / 2) * $dbu)}]
    set top [expr {round(($y + $pad_size / 2) * $dbu)}]
    foreach strap $straps {
      lassign $strap strap_left strap_right strap_bottom strap_top
      set centre [expr {($strap_left + $strap_right) / 2.0}]
      if {$centre < $left || $centre > $right || $strap_top <= $bottom || $strap_bottom >= $top} continue
      incr covered
      foreach offset {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / $dbu}] [expr {$y + $offset}]]
      }
    }
    lappend pad_straps $covered
  }
  set counts [lsort -unique -integer $pad_straps]
  if {[llength $counts] != 1 || [lindex $counts 0] == 0} {
    error "$net_name pads cover $counts M9 straps of their own net, not one count for every pad"
  }
  dict set straps_per_pad $net_name [lindex $counts 0]
  lappend feed_lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "FEED $net_name [llength $points] points"
}
if {[dict get $straps_per_pad VDD] != [dict get $straps_per_pad VSS]} {
  error "a VDD pad covers [dict get $straps_per_pad VDD] M9 straps and a VSS pad [dict get $straps_per_pad VSS]"
}
puts "FEED [dict get $straps_per_pad VDD] straps under every pad"
set feed [open $ir_dir/bumps.toml w]
puts $feed [join $feed_lines "\n"]
close $feed

