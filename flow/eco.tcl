source flow/settings.tcl
read_libraries {SS FF}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_mode func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook eco_setup

# EXTRACTED TIMING
# Global-route estimates read hold met at FF where the extracted wires
# miss it, and they take no account of slew on the nets that a mode holds
# constant, so hold and the electrical limits are repaired once more on
# extracted wires.
extract_wires $build_dir/route.spef
report_worst_slack -min
report_tns -min

# ECO ROUND
# The cells standing before a change are noted. After the change, hold is
# repaired in each mode, every standing cell is locked while the new and
# resized ones are legalized, and the wires of every net on a changed cell
# are deleted so that only those nets are routed again.
proc eco_round {changes {hold_modes {func bist shift}}} {
  set block [ord::get_db_block]
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  uplevel 1 $changes

  foreach mode $hold_modes {
    read_mode $mode
    repair_timing -hold -hold_margin $::eco_hold_margin
  }
  read_mode func

  # PLACEMENT AND ROUTING OF NEW AND RESIZED CELLS
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "ECO placed [llength $changed] new or resized cells"

  detailed_route -output_drc $::build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $::fill_cells
  global_connect
  check_placement
}
set block [ord::get_db_block]

# SPLIT CLOCK GATES
# An inferred gate drives 16 flops, and where they lie far apart the wire
# leaves the farthest clock pins over the slew limit even at the largest
# gate. Such a gate gets a copy on the same clock, enable and test enable,
# which takes the half of its flops on the far side of their median and
# sits at their centre, so both halves see about the same insertion delay.
# A buffer of the tree whose flops reach into a macro channel, where
# interface registers stand apart from the rest, is split the same way on
# its input net. Its slew is mostly wire, so it is judged at the typical
# corner, as sign-off judges it, by flow/clock_leaves.tcl before this
# stage; only its flops are moved, and the gates below it stay on it.
# The first round repairs func hold in the mode that repair_electrical
# leaves, without reading func again, as the released layouts were made.
eco_round {
  set typical_leaves {}
  set channel [open $build_dir/reports/clock_leaves_TT.txt]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2 && ![string match #* $line]} {
      dict set typical_leaves [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  set split 0
  foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master] && [string match clockgate* [$gate getName]]} {
      set inputs {CLK ENA SE}
      set output GCLK
      set prefix clockgate_split
    } elseif {[dict exists $typical_leaves [$gate getName]]} {
      set inputs {A}
      set output Y
      set prefix clkbuf_split
    } else {
      continue
    }
    set net [[$gate findITerm $output] getNet]
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      if {$prefix eq "clkbuf_split" && ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {$prefix eq "clockgate_split" ? $worst <= $eco_clock_pin_slew || [llength $sinks] < 4 : [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    lassign [$gate getLocation] gate_x gate_y
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set gate_position [expr {$axis == 1 ? $gate_x : $gate_y}]
    set far [expr {abs([lindex $low 0 $axis] - $gate_position) > abs([lindex $high end $axis] - $gate_position) ? $low : $high}]

    set copy [odb::dbInst_create $block [$gate getMaster] ${prefix}_$split]
    foreach pin $inputs {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${prefix}_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "ECO split %s (%.1f ps at SS) into %s_%d with %d of %d flops" \
      [$gate getName] $worst $prefix $split [llength $far] [llength $sinks]]
    incr split
  }
  puts "ECO split $split clock gates and leaf buffers"

  repair_electrical
  repair_timing -hold -hold_margin $eco_hold_margin
} {bist shift}

# HOLD ON THE NEW WIRES
# The split gates' clock nets and the hold buffers were timed on estimates,
# so hold is repaired once more on the extraction of the routed result.
extract_wires $build_dir/eco.spef

# SCAN CHAIN ENDS
# A chain's ends must arrive within 25 ps of their domain's mean clock
# arrival, which leaves 10.45 ps of the port skew limit (35.45 ps) for the
# repair and routing still to come. The moved SI nets are routed again
# with the round's other changes.
eco_round {
  source flow/scan_chains.tcl
  set scan_end_inverter INVx4_ASAP7_75t_SL
  lassign [move_chain_ends [read_scan_description $build_dir/reports/scan_chains.txt] 25.0] chains rewired
  write_scan_description $build_dir/reports/scan_chains_eco.txt $chains
  foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# SETUP BY THRESHOLD SWAP
# Setup repair on the routed block takes back every step that moves a
# wire, so the last setup misses on extracted wires are closed by giving
# the slowest cell of each failing path its SLVT twin. The twins share
# their footprint and pins, so no wire changes. A cell whose paths have
# less than the guard of hold slack keeps its threshold.
extract_wires $build_dir/eco.spef
proc swap_setup_paths {margin guard} {
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    set cells {}
    foreach path $paths {
      set best ""
      set best_delay 0.0
      set arrival_before ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $arrival_before ne ""} {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
          set delay [expr {$arrival - $arrival_before}]
          if {$twin ne $master && ![get_property [lindex [get_lib_cells */$master] 0] is_sequential]
              && [llength [get_lib_cells -quiet */$twin]] && [get_property $pin slack_min] > $guard
              && $delay > $best_delay} {
            set best $cell
            set best_delay $delay
            set best_twin $twin
          }
        }
        set arrival_before $arrival
      }
      if {$best ne "" && [lsearch -exact $cells [get_full_name $best]] < 0} {
        lappend cells [get_full_name $best]
        replace_cell $best [lindex [get_lib_cells */$best_twin] 0]
        incr swapped
      }
    }
    if {![llength $cells]} {
      break
    }
  }
  puts "ECO swapped $swapped cells to SLVT in mode [file rootname [file tail $::constraints]]"
  report_worst_slack -max
}
swap_setup_paths $eco_setup_margin $eco_swap_hold_guard
read_mode bist
swap_setup_paths $eco_setup_margin $eco_swap_hold_guard
read_mode func

# ELECTRICAL RULES ON THE LAST WIRES
# A moved chain end hangs an SI pin on a new wire, and a long one can break
# the slew limit, which the timer sees only on the extraction after the
# wire is routed. Slew and capacitance are therefore read once more on that
# extraction, with every mode's constants lifted as sign-off judges them.
# A miss is repaired with every other cell locked, its nets are routed
# again, and hold is repaired on the new wires.
proc electrical_violations {} {
  set mode [lift_cases]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_mode $mode
  return $count
}
set violations [electrical_violations]
puts "ECO electrical violations on the extracted wires: $violations"
if {$violations} {
  eco_round repair_electrical
  extract_wires $build_dir/eco.spef
  set violations [electrical_violations]
  puts "ECO electrical violations after their repair: $violations"
}

# LAST SETUP MISSES
# A miss that no threshold swap closes, on a path whose cells are SLVT
# already (a macro pin driven from far away), is repaired with a few cells
# in each mode that misses, and only the nets of the changed cells are
# routed again.
set misses {}
foreach mode {func bist} {
  read_mode $mode
  if {[sta::worst_slack_cmd max] < 0} {
    lappend misses $mode
  }
}
read_mode func
if {[llength $misses]} {
  eco_round {
    foreach mode $misses {
      read_mode $mode
      repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_gate_cloning -skip_last_gasp
    }
  } {}
  extract_wires $build_dir/eco.spef

  # The router moves the wires of neighbouring nets too, so hold is
  # repaired once more on the new extraction.
  eco_round {}
  extract_wires $build_dir/eco.spef
  puts "ECO repaired the last setup misses in [join $misses {, }]"
  foreach mode {func bist shift} {
    read_mode $mode
    report_worst_slack -max
    report_worst_slack -min
  }
  read_mode func
}

source_hook eco
write_stage eco

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/reports/eco_setup.txt
report_design_area
