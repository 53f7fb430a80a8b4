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
# Two bands of twelve macros, back to back in pairs. The first of a pair is
# placed N with its pins to the west, the second FN with its pins to the
# east, so each channel between pairs serves two pin edges. The outer pins
# face the core edge channels.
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
set channel [expr {floor(($core_width - $band_width) / 7.0 / $site_width) * $site_width}]
if {$channel < $min_channel} {
  error [format "channels of %.2f um are narrower than %.2f um" $channel $min_channel]
}
puts [format "MACROS band width %.2f um, channels %.2f um" $band_width $channel]

set core_low_y $core_margin
set core_high_y [expr {$core_margin + $core_height}]
proc place_band {pairs side} {
  global channel core_margin core_low_y core_high_y
  set x [expr {$core_margin + $channel}]
  foreach pair $pairs {
    foreach name $pair orientation {R0 MY} {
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
    set x [expr {$x + $channel}]
  }
}
place_band $south_band south
place_band $north_band north

# ROWS AND TAPS
# Rows stop short of each macro by its halo. Short row pieces in the
# channels are kept, because tapcell puts a tap in each of them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# CHANNEL BLOCKAGES
# Channels between macro pairs take only the macros' interface registers
# and hold buffers, so they are capped at a low density.
set tallest_south 0.0
set tallest_north 0.0
foreach pair $south_band {
  foreach name $pair {
    set tallest_south [expr {max($tallest_south, [[[$block findInst $name] getMaster] getHeight] / double($dbu))}]
  }
}
foreach pair $north_band {
  foreach name $pair {
    set tallest_north [expr {max($tallest_north, [[[$block findInst $name] getMaster] getHeight] / double($dbu))}]
  }
}
set south_top [expr {$core_low_y + $tallest_south}]
set north_bottom [expr {$core_high_y - $tallest_north}]
# The blockages stop short of the row ends so that the endcaps stay outside.
# The row pieces in a channel end in tap cells on both sides, so the taps
# that tapcell put between them are taken out of the blockages.
set channel_boxes {}
set row_end [expr {$macro_halo_x + 4 * $site_width}]
set channel_x $core_margin
for {set index 0} {$index < 7} {incr index} {
  set right [expr {$channel_x + $channel}]
  set left_edge [expr {$index == 0 ? $channel_x + 4 * $site_width : $channel_x + $row_end}]
  set right_edge [expr {$index == 6 ? $right - 4 * $site_width : $right - $row_end}]
  lappend channel_boxes [list $left_edge $core_low_y $right_edge $south_top]
  lappend channel_boxes [list $left_edge $north_bottom $right_edge $core_high_y]
  if {$index < 6} {
    set channel_x [expr {$right + [band_width [list [lindex $south_band $index]]]}]
  }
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
# resets on the south edge, centred on the channel between the mode maps
# and the working store.
set band_low [expr {$south_top + 4.0}]
set band_high [expr {$north_bottom - 4.0}]
set west_pins [get_ports {smp_in_* mode_in_*}]
set east_pins [get_ports smp_out_*]
set south_pins [get_ports {csr_* scan_* test_mode clk_core clk_reg rst_core_n rst_reg_n}]
set mode_map_width [band_width [lrange $south_band 0 1]]
set south_centre [expr {$core_margin + 2 * $channel + $mode_map_width + $channel / 2}]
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
