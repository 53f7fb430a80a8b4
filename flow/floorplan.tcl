source flow/settings.tcl
read_views
read_libraries
read_verilog $netlist
link_design dbf
read_sdc $constraints
source $platform/setRC.tcl

# OUTLINE
# The core holds the macros and the synthesized cells at the starting
# utilization, with each flop counted at the area of its scan twin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($macro_area + $cell_area) / $start_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_width [expr {ceil($core_width / ($site_width * 8)) * $site_width * 8}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / ($row_height * 8)) * $row_height * 8}]
puts [format "OUTLINE macros %.0f um2, cells %.0f um2, core %.2f x %.2f um" $macro_area $cell_area $core_width $core_height]

# The outline was frozen with the RTL, so later netlists keep it. The
# netlist must still fit it at the starting utilization, within one row
# and one column of eight sites.
if {$core_width > $frozen_core_width + $site_width * 8 || $core_height > $frozen_core_height + $row_height * 8} {
  error [format "the netlist needs a core of %.2f x %.2f um, over the frozen %.2f x %.2f um" \
    $core_width $core_height $frozen_core_width $frozen_core_height]
}
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "OUTLINE frozen core %.2f x %.2f um, starting utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Two bands of twelve macros. A macro placed N has its pins to the west and
# one placed FN its pins to the east, and each pin edge faces a channel.
# Back to back (dbf), the pairs turn their backs to each other, so a
# channel between pairs serves two pin edges and the outermost pin edges
# face channels at the core edge. Face to face (dbf_r2), the pairs turn
# their pins to each other across a channel and stand back to back with
# their neighbours, so every channel serves two pin edges, one channel
# fewer is needed and the outermost macros stand on the core edge.
proc macro_pairs {pattern} {
  set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst getName
  }]]
  set pairs {}
  foreach {first second} $names { lappend pairs [list $first $second] }
  return $pairs
}
set north_band [concat [macro_pairs *g_above_mode*u_macro] [macro_pairs *g_above_line*u_macro]]
set south_band [concat [macro_pairs *g_mode_map*u_macro] [macro_pairs *g_work*u_macro] [macro_pairs *g_left_column*u_macro]]
if {[llength $north_band] != 6 || [llength $south_band] != 6} {
  error "expected six macro pairs in each band, found [llength $north_band] and [llength $south_band]"
}

# A band runs west to east as a list of slots, each a channel or a macro
# with its orientation.
proc band_slots {pairs} {
  set slots {}
  foreach pair $pairs {
    lassign $pair first second
    if {$::macro_arrangement eq "back_to_back"} {
      lappend slots channel [list $first R0] [list $second MY]
    } else {
      lappend slots [list $first MY] channel [list $second R0]
    }
  }
  if {$::macro_arrangement eq "back_to_back"} {
    lappend slots channel
  }
  return $slots
}
set north_slots [band_slots $north_band]
set south_slots [band_slots $south_band]
set channel_count [llength [lsearch -all -exact $south_slots channel]]

proc band_width {pairs} {
  set width 0.0
  foreach pair $pairs {
    foreach name $pair {
      set width [expr {$width + [[[[ord::get_db_block] findInst $name] getMaster] getWidth] / double($::dbu)}]
    }
  }
  return $width
}
set band_width [expr {max([band_width $north_band], [band_width $south_band])}]
set channel [expr {floor(($core_width - $band_width) / double($channel_count) / $site_width) * $site_width}]
if {$channel < $min_channel} {
  error [format "channels of %.2f um are narrower than %.2f um" $channel $min_channel]
}
puts [format "MACROS %s, band width %.2f um, %d channels of %.2f um" $macro_arrangement $band_width $channel_count $channel]

set core_low_y $core_margin
set core_high_y [expr {$core_margin + $core_height}]
proc place_band {slots side} {
  global channel core_margin core_low_y core_high_y
  set x $core_margin
  foreach slot $slots {
    if {$slot eq "channel"} {
      set x [expr {$x + $channel}]
      continue
    }
    lassign $slot name orientation
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    if {$side eq "south"} {
      set y $core_low_y
    } else {
      set y [expr {$core_high_y - [$master getHeight] / double($::dbu)}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] / double($::dbu)}]
  }
}
place_band $south_slots south
place_band $north_slots north

# ROWS AND TAPS
# Rows stop short of each macro by its halo. Short row pieces in the
# channels are kept, because tapcell puts a tap in each of them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# CHANNEL BLOCKAGES
# Channels between macros take only the macros' interface registers and
# hold buffers, so they are capped at a low density.
proc tallest {pairs} {
  set height 0.0
  foreach pair $pairs {
    foreach name $pair {
      set height [expr {max($height, [[[[ord::get_db_block] findInst $name] getMaster] getHeight] / double($::dbu))}]
    }
  }
  return $height
}
set south_top [expr {$core_low_y + [tallest $south_band]}]
set north_bottom [expr {$core_high_y - [tallest $north_band]}]

# The blockages stop short of the row ends so that the endcaps stay outside.
# The row pieces in a channel end in tap cells on both sides, so the taps
# that tapcell put between them are taken out of the blockages.
proc channel_spans {slots} {
  global channel core_margin macro_halo_x site_width
  set row_end [expr {$macro_halo_x + 4 * $site_width}]
  set last [expr {[llength $slots] - 1}]
  set spans {}
  set position $core_margin
  set macros_width 0.0
  for {set index 0} {$index <= $last} {incr index} {
    set slot [lindex $slots $index]
    if {$slot ne "channel"} {
      set master [[[ord::get_db_block] findInst [lindex $slot 0]] getMaster]
      set macros_width [expr {$macros_width + [$master getWidth] / double($::dbu)}]
      continue
    }
    set left [expr {$position + $macros_width}]
    set right [expr {$left + $channel}]
    set left_edge [expr {$index == 0 ? $left + 4 * $site_width : $left + $row_end}]
    set right_edge [expr {$index == $last ? $right - 4 * $site_width : $right - $row_end}]
    lappend spans [list $left_edge $right_edge]
    set position $right
    set macros_width 0.0
  }
  return $spans
}
set channel_boxes {}
foreach south [channel_spans $south_slots] north [channel_spans $north_slots] {
  lassign $south south_left south_right
  lassign $north north_left north_right
  lappend channel_boxes [list $south_left $core_low_y $south_right $south_top]
  lappend channel_boxes [list $north_left $north_bottom $north_right $core_high_y]
}

set removed_taps 0
foreach box $channel_boxes {
  create_blockage -region $box -max_density $channel_density
  lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
  foreach inst [$block getInsts] {
    if {![string match TAP_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
}
puts "ROWS removed $removed_taps taps inside channel blockages"

# PINS
# Sample and record inputs on the west edge and the filtered output on the
# east edge, both within the logic band. Register port, test, clocks and
# resets on the south edge, centred where the mode maps meet the working
# store: on the channel between them back to back, on the backs of the two
# macros face to face.
set band_low [expr {$south_top + 4.0}]
set band_high [expr {$north_bottom - 4.0}]
set west_pins [get_ports {smp_in_* mode_in_*}]
set east_pins [get_ports smp_out_*]
set south_pins [get_ports {csr_* scan_* test_mode clk_core clk_reg rst_core_n rst_reg_n}]
set mode_map_width [band_width [lrange $south_band 0 1]]
set south_centre [expr {$core_margin + 2 * $channel + $mode_map_width}]
if {$macro_arrangement eq "back_to_back"} {
  set south_centre [expr {$south_centre + $channel / 2}]
}
set south_low [expr {$south_centre - 40.0}]
set south_high [expr {$south_centre + 40.0}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east_pins -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# POWER GRID
source flow/pdn.tcl

source_hook floorplan
write_stage floorplan
