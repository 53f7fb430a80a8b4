source flow/settings.tcl
set base_dir $::env(DBF_BASE_BUILD)
read_libraries {SS FF}
read_db $base_dir/eco.odb
set ::clock_tree_built 1
read_mode func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook eco_cells_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A layout without spares takes a revision by placing cells of the spare mix
# next to the registers that the revision changes, on the routed database:
# a group on every spare tile that holds one of them, and a bank on each
# ungated clock. The mapper then wires them as it wires the product's spares.
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc new_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_net {name master x y} {
  set tie [new_cell $name $master $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# STANDING CELLS
# Every cell of the base is locked while the new ones are legalized, so
# only the new cells take sites, from the fill.
set standing {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
  dict set standing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ANCHORS
set anchors $::env(DBF_ECO_CELL_ANCHORS)
set anchored {}
foreach inst [$block getInsts] {
  foreach pattern $anchors {
    if {[string match $pattern [$inst getName]]} {
      lappend anchored $inst
      break
    }
  }
}
if {![llength $anchored]} {
  error "no cell matches the revision's anchors $anchors"
}

# GROUPS
# A group stands at the centroid of the anchored cells of its tile.
set tile [expr {round($spare_tile * $dbu)}]
set tiles {}
foreach inst $anchored {
  lassign [$inst getLocation] x y
  set key [format "%02d_%02d" [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key [list $x $y]
}
set new_cells {}
set row_step [expr {round($row_height * $dbu)}]
dict for {key places} $tiles {
  set x [expr {round([::tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
  set prefix spare_g$key
  set low [tie_net ${prefix}_tielo TIELOx1_ASAP7_75t_R $x $y]
  lappend new_cells [$block findInst ${prefix}_tielo] [new_cell ${prefix}_tiehi TIEHIx1_ASAP7_75t_R $x $y]
  set offset 0
  foreach {master kind count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell ${prefix}_${kind}_$index $master [expr {$x + $offset}] $y]
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      tie_inputs $inst $low
      lappend new_cells $inst
    }
  }
}
puts "ECO CELLS [dict size $tiles] groups around [llength $anchored] anchored cells"

# BANKS
# A bank stands at the centroid of its anchors and hangs on the leaf net of
# the nearest scan flop that its ungated clock reaches through buffers
# alone, so that its flops share that flop's insertion delay and a used one
# can join the chain next to it.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

dict for {clock patterns} $spare_bank_anchors {
  set places {}
  set leaves {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend places [$inst getLocation]
        break
      }
    }
    if {[string match $spare_bank_flop [[$inst getMaster] getName]] && [ungated_root [$clock_pin getNet]] eq $clock} {
      lappend leaves [list [$inst getLocation] [$clock_pin getNet]]
    }
  }
  if {![llength $places] || ![llength $leaves]} {
    error "the $clock bank finds no anchors among $patterns or no ungated register"
  }
  set x [expr {round([::tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
  set best ""
  foreach leaf $leaves {
    lassign [lindex $leaf 0] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  set prefix spare_[string map {clk_ ""} $clock]_bank
  set low [tie_net ${prefix}_tielo_0 TIELOx1_ASAP7_75t_R $x $y]
  lappend new_cells [$block findInst ${prefix}_tielo_0]
  for {set number 0} {$number < $spare_bank_size} {incr number} {
    set flop [new_cell ${prefix}_flop_$number $spare_bank_flop $x [expr {$y + ($number % 4) * $row_step}]]
    tie_inputs $flop $low
    [$flop findITerm CLK] connect $best
    lappend new_cells $flop
  }
  if {[$best getWire] ne "NULL"} {
    odb::dbWire_destroy [$best getWire]
  }
  puts [format "ECO CELLS bank of %d flops on %s at %.1f %.1f, on leaf net %s" $spare_bank_size $clock \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$best getName]]
}

# LEGALIZE, ROUTE AND FILL
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    $inst setPlacementStatus [lindex [dict get $standing $name] 0]
  } elseif {[string match spare_* $name] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_cells_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# Every standing cell but the fill keeps its master, place and orientation.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [lrange [dict get $standing $name] 1 end] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "ECO CELLS moved $name"
  }
}
if {$moved} {
  error "placing the revision's cells moved $moved standing cells"
}
set area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "ECO CELLS %d cells, %.2f um2" [llength $new_cells] $area]

source_hook eco_cells
file mkdir $build_dir/cells/reports
write_db $build_dir/cells/eco.odb
write_def $build_dir/cells/eco.def
write_verilog $build_dir/cells/eco.v
file copy -force $base_dir/reports/scan_chains_eco.txt $build_dir/cells/reports/scan_chains_eco.txt
