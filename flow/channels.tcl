source flow/settings.tcl
read_libraries
read_db $build_dir/place.odb
read_sdc $constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANNELS
# A channel is the gap between two neighbouring macros of a band, or
# between a macro and the core edge, over the height of the band's tallest
# macro. Its mouth is the stretch of the logic band in front of it, 10 um
# deep and 10 um wider on each side, where the pins' wires turn into the
# band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mouth_depth [expr {round(10.0 * $dbu)}]
set channels {}
foreach side {south north} {
  set macros {}
  set band_edge [expr {$side eq "south" ? [$core yMin] : [$core yMax]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {($side eq "south" && [$box yMin] == $band_edge) || ($side eq "north" && [$box yMax] == $band_edge)} {
      lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set height [tcl::mathfunc::max {*}[lmap macro $macros { expr {[lindex $macro 3] - [lindex $macro 2]} }]]
  set bottom [expr {$side eq "south" ? $band_edge : $band_edge - $height}]
  set top [expr {$bottom + $height}]
  set west [list [$core xMin] [$core xMin] 0 0 edge]
  set east [list [$core xMax] [$core xMax] 0 0 edge]
  foreach left [concat [list $west] $macros] right [concat $macros [list $east]] {
    set gap_left [lindex $left 1]
    set gap_right [lindex $right 0]
    if {$gap_right - $gap_left < $dbu} continue
    set pin_edges [expr {([lindex $left 4] eq "MY") + ([lindex $right 4] eq "R0")}]
    if {$side eq "south"} {
      set mouth [list [expr {$gap_left - $mouth_depth}] $top [expr {$gap_right + $mouth_depth}] [expr {$top + $mouth_depth}]]
    } else {
      set mouth [list [expr {$gap_left - $mouth_depth}] [expr {$bottom - $mouth_depth}] [expr {$gap_right + $mouth_depth}] $bottom]
    }
    lappend channels [dict create side $side box [list $gap_left $bottom $gap_right $top] mouth $mouth \
      pin_edges $pin_edges cells 0.0 rows 0.0 overflow 0 mouth_overflow 0 gcells 0 mouth_gcells 0]
  }
}

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}

# CELL DENSITY
# Placed cell area over the row area inside each channel. Taps count,
# fill is not yet placed.
proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set width [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
  set height [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
  set index 0
  foreach channel $channels {
    dict set channel rows [expr {[dict get $channel rows] + [overlap $row_box [dict get $channel box]]}]
    lset channels $index $channel
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index 0
  foreach channel $channels {
    set area [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict get $channel box]]
    if {$area > 0} {
      dict set channel cells [expr {[dict get $channel cells] + $area}]
      lset channels $index $channel
    }
    incr index
  }
}

# GLOBAL ROUTE
# The same layer adjustments as the route stage, on the placed cells and
# without the clock tree, so the figures compare layouts rather than
# predict the router's.
set_global_routing_layer_adjustment M2 $route_adjustment_low
set_global_routing_layer_adjustment M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M7 $route_adjustment_high
set report $build_dir/reports/channels_congestion.rpt
global_route -allow_congestion -congestion_report_file $report

set total_overflow 0
set total_gcells 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> overflow]} continue
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
  incr total_overflow $overflow
  incr total_gcells
  set index 0
  foreach channel $channels {
    if {[inside $x $y [dict get $channel box]]} {
      dict incr channel overflow $overflow
      dict incr channel gcells
    } elseif {[inside $x $y [dict get $channel mouth]]} {
      dict incr channel mouth_overflow $overflow
      dict incr channel mouth_gcells
    }
    lset channels $index $channel
    incr index
  }
}
close $file

# REPORT
set lines [list [format "%-6s %9s %7s %9s %9s %14s %14s" band "x um" "width" "pin edges" "density" \
  "overflow in" "at the mouth"]]
foreach channel $channels {
  lassign [dict get $channel box] left bottom right top
  set density [expr {[dict get $channel rows] > 0 ? 100.0 * [dict get $channel cells] / [dict get $channel rows] : 0.0}]
  lappend lines [format "%-6s %9.2f %7.2f %9d %8.1f%% %6d (%5d) %6d (%5d)" [dict get $channel side] \
    [expr {$left / double($dbu)}] [expr {($right - $left) / double($dbu)}] [dict get $channel pin_edges] $density \
    [dict get $channel overflow] [dict get $channel gcells] [dict get $channel mouth_overflow] [dict get $channel mouth_gcells]]
}
lappend lines "overflow in gcell edges, congested gcells in parentheses"
lappend lines "whole block: $total_overflow ($total_gcells)"
set file [open $build_dir/reports/channels.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
