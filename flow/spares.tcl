source flow/settings.tcl

# A configuration without spares passes the placement on unchanged, byte for
# byte, so that its clock tree and later stages see the same database.
if {!$spare_cells} {
  foreach suffix {odb def v} {
    file copy -force $build_dir/place.$suffix $build_dir/spares.$suffix
  }
  puts "SPARES none in configuration $config"
  exit
}

read_libraries
read_db $build_dir/place.odb
read_sdc $constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
source_hook spares_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CHANNEL BLOCKAGES
# The legalizer takes the channels' partial blockages as full and would push
# the channel groups out of their tiles. Global placement is done, so they
# go here rather than at the clock tree.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# Each input of a spare goes to a tie cell's net. The cells of a group or a
# bank share one low tie.
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

proc new_tie {name master x y} {
  set tie [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Cells of one group are dropped in two short runs, on the point's row and
# the next one towards the tile's centre, and the legalizer then finds each
# a site nearby.
proc drop_cells {prefix kinds x y width step} {
  set cells {}
  set offset 0
  foreach {master kind count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] ${prefix}_${kind}_$index]
      if {$offset + [[$inst getMaster] getWidth] > $width} {
        set offset 0
        set y [expr {$y + $step}]
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      lappend cells $inst
    }
  }
  return $cells
}

# GROUP TILES
# The core is cut into tiles of about the spare pitch. A tile gets a group
# when its rows hold at least a group's width, at the row point nearest the
# tile's centre, so that groups in the channels stay in the channels.
set columns [expr {max(1, round([$core dx] / ($spare_tile * $dbu)))}]
set tile_rows [expr {max(1, round([$core dy] / ($spare_tile * $dbu)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
set group_width 0
foreach {master kind count} $spare_group {
  set group_width [expr {$group_width + $count * [[find_master $master] getWidth]}]
}
set group_width [expr {$group_width / 2 + [[find_master TIELOx1_ASAP7_75t_R] getWidth]}]

set groups 0
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {int([$core xMin] + $column * $tile_width)}]
    set x1 [expr {int([$core xMin] + ($column + 1) * $tile_width)}]
    set y0 [expr {int([$core yMin] + $tile_row * $tile_height)}]
    set y1 [expr {int([$core yMin] + ($tile_row + 1) * $tile_height)}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
      set left [expr {max([$box xMin], $x0)}]
      set right [expr {min([$box xMax], $x1)}]
      if {$right - $left < $group_width} continue
      set x [expr {min(max($centre_x - $group_width / 2, $left), $right - $group_width)}]
      set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs([$box yMin] - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x [$box yMin]]
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    lassign $best x y
    set prefix [format "spare_g%02d_%02d" $column $tile_row]
    set low [new_tie ${prefix}_tielo TIELOx1_ASAP7_75t_R $x $y]
    new_tie ${prefix}_tiehi TIEHIx1_ASAP7_75t_R $x $y
    set step [expr {($y < $centre_y ? 1 : -1) * round($row_height * $dbu)}]
    set tie_width [[find_master TIELOx1_ASAP7_75t_R] getWidth]
    foreach inst [drop_cells $prefix $spare_group [expr {$x + $tie_width}] $y [expr {$group_width - $tie_width}] $step] {
      tie_inputs $inst $low
    }
    incr groups
  }
}
puts "SPARES $groups groups on $columns x $tile_rows tiles of [format %.2f [expr {$tile_width / $dbu}]] x [format %.2f [expr {$tile_height / $dbu}]] um"

# CLOCKED BANKS
# Each domain's bank stands at the centroid of the registers that it serves
# and hangs on the domain's ungated clock net, so the tree builds it with the
# other sinks. Its data, scan input and scan enable are tied low.
dict for {clock patterns} $spare_bank_anchors {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        break
      }
    }
  }
  if {!$count} {
    error "no registers match the $clock bank's anchors $patterns"
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set prefix spare_[string map {clk_ ""} $clock]_bank
  set flops {}
  for {set half 0} {$half < 2} {incr half} {
    set low [new_tie ${prefix}_tielo_$half TIELOx1_ASAP7_75t_R $x [expr {$y + $half * 2 * int($row_height * $dbu)}]]
    for {set index 0} {$index < $spare_bank_size / 2} {incr index} {
      set number [expr {$half * $spare_bank_size / 2 + $index}]
      set flop [odb::dbInst_create $block [find_master $spare_bank_flop] ${prefix}_flop_$number]
      $flop setLocation $x [expr {$y + ($half * 2 + $index % 2) * int($row_height * $dbu)}]
      $flop setPlacementStatus PLACED
      tie_inputs $flop $low
      [$flop findITerm CLK] connect $clock_net
      lappend flops $flop
    }
  }
  puts "SPARES bank of [llength $flops] flops on $clock at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]], anchored on $count registers"
}

# LEGALIZE AND HOLD
# Spare gates are kept from every later repair. The flops stay free, since
# the tree builder refuses a sink that may not be touched.
detailed_placement
check_placement
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  incr spare_count
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![string match SDF* [$master getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "SPARES %d cells, %.2f um2" $spare_count $spare_area]

source_hook spares
write_stage spares
