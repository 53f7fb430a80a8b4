# Holds a placed layout and the flow's settings to the floorplan and scan
# targets. Reads DEF (default spares.def in the build folder, else eco.def, or env DBF_CHECK_DEF).
source flow/settings.tcl
read_views
# A metal revision has no placement of its own, so its final DEF is read.
set def_file [expr {[info exists ::env(DBF_CHECK_DEF)] ? $::env(DBF_CHECK_DEF) :
  [file exists $build_dir/spares.def] ? "$build_dir/spares.def" : "$build_dir/eco.def"}]
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    puts "PASS $name"
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# OUTLINE AND UTILIZATION
# Taps and the cells that repair adds count, so the placed figure may stand
# a few points above the starting one. Fill and decap cells do not count.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set instance_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$instance_area / $core_area}]
set problems {}
if {abs($start_utilization - 0.66) > 1e-6} {
  lappend problems "the flow's starting utilization is $start_utilization, not 0.66"
}
if {$utilization < 0.655 || $utilization > 0.75} {
  lappend problems [format "utilization %.1f%% lies outside 65.5%% to 75%%" [expr {100 * $utilization}]]
}
set ratio [expr {$core_width / $core_height}]
if {$ratio < 1.5 || $ratio > 1.7} {
  lappend problems [format "core aspect %.2f:1 is not about 1.6:1" $ratio]
}
puts [format "core %.2f x %.2f um, utilization %.1f%%, aspect %.2f" $core_width $core_height [expr {100 * $utilization}] $ratio]
verdict outline $problems

# MACROS
# Every macro is N or FN, with its pin edge (west for N, east for FN)
# facing a channel or the core edge at least min_channel wide.
set problems {}
if {[llength $macros] != 24} {
  lappend problems "[llength $macros] macros, expected 24"
}
foreach inst $macros {
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    lappend problems "[$inst getName] is $orientation, not N or FN"
    continue
  }
  if {$orientation eq "R0"} {
    set gap_low [expr {[$box xMin] - round($min_channel * $dbu)}]
    set gap_high [$box xMin]
  } else {
    set gap_low [$box xMax]
    set gap_high [expr {[$box xMax] + round($min_channel * $dbu)}]
  }
  if {$gap_low < [$core xMin] || $gap_high > [$core xMax]} {
    lappend problems "[$inst getName] has its pin edge within $min_channel um of the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $gap_high && [$other_box xMax] > $gap_low &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend problems "[$inst getName] has its pin edge within $min_channel um of [$other getName]"
    }
  }
}
verdict macro_orientation $problems

# KEEP-OUTS
set problems {}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend problems "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
verdict keep_outs $problems

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string match smp_out_* $name]} {
    set side east
  } elseif {[string match smp_in_* $name] || [string match mode_in_* $name]} {
    set side west
  } else {
    set side south
  }
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin] && $layer in $pin_layers_horizontal}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && $layer in $pin_layers_horizontal}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $layer in $pin_layers_vertical}] }
  }
  if {!$ok} {
    lappend problems "$name is not on the $side edge on its layers (found $layer)"
  }
}
verdict pin_sides $problems

# ROUTING LAYERS
set problems {}
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
  lappend problems "signal or clock layers end above or below M7 ($signal_layers, $clock_layers)"
}
# Routed signal wires are read from the DEF's NETS section.
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> net_name]} {
    set current $net_name
  } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line -> layer]} {
    lappend problems "$current has wire on $layer"
    if {[llength $problems] > 20} break
  }
}
close $def
verdict routing_layers $problems

# SCAN CHAINS
# Trace each chain from its scan input through buffers and inverters to its
# scan output,
# and hold it to one clock domain, no synchronizer first stage at its end,
# and every scan flop in exactly one chain.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A cell of one input and one output is a buffer or an inverter.
proc repeater_output {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}
}

proc through_buffers {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set output [repeater_output [$iterm getInst]]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend found {*}[through_buffers [$output getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  foreach input {CLK A} {
    set iterm [$inst findITerm $input]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# A clock net is gated when a clock gate stands between it and its port.
proc clock_gated {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set input [$inst findITerm A]
  expr {$input ne "NULL" && [$input getNet] ne "NULL" && [clock_gated [$input getNet]]}
}

# SPARE CELLS
# A pin is tied when a tie cell alone drives its net.
proc tied {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set drivers {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[$other getInst] getMaster]
    }
  }
  expr {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]] &&
    ![llength [[$iterm getNet] getBTerms]]}
}

# Every tile of the spare grid whose rows can hold a group must have one,
# with the whole mix, inside the tile or within a row height of it. A bank
# of spare flops on each domain's ungated clock stands by its anchors; a
# metal revision may have used some of them.
set problems {}
if {$spare_cells} {
  set group_width 0
  set mix {}
  foreach {master kind count} $spare_group {
    set group_width [expr {$group_width + $count * [[[ord::get_db] findMaster $master] getWidth]}]
    dict set mix $kind $count
  }
  set group_width [expr {$group_width / 2 + [[[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] getWidth]}]
  set columns [expr {max(1, round([$core dx] / ($spare_tile * $dbu)))}]
  set tile_rows [expr {max(1, round([$core dy] / ($spare_tile * $dbu)))}]
  set tile_width [expr {[$core dx] / double($columns)}]
  set tile_height [expr {[$core dy] / double($tile_rows)}]
  set spares {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict set spares [$inst getName] $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set groups 0
  set margin [expr {round($row_height * $dbu)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
      set x0 [expr {int([$core xMin] + $column * $tile_width)}]
      set x1 [expr {int([$core xMin] + ($column + 1) * $tile_width)}]
      set y0 [expr {int([$core yMin] + $tile_row * $tile_height)}]
      set y1 [expr {int([$core yMin] + ($tile_row + 1) * $tile_height)}]
      set room 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && min([$box xMax], $x1) - max([$box xMin], $x0) >= $group_width} {
          set room 1
          break
        }
      }
      if {!$room} continue
      set prefix [format "spare_g%02d_%02d" $column $tile_row]
      set missing {}
      dict for {kind count} [dict merge $mix {tielo 1 tiehi 1}] {
        for {set index 0} {$index < $count} {incr index} {
          set name [expr {$kind in {tielo tiehi} ? "${prefix}_$kind" : "${prefix}_${kind}_$index"}]
          if {![dict exists $spares $name]} {
            lappend missing $name
            continue
          }
          set box [[dict get $spares $name] getBBox]
          if {[$box xMin] < $x0 - $margin || [$box xMax] > $x1 + $margin || [$box yMin] < $y0 - $margin ||
              [$box yMax] > $y1 + $margin} {
            lappend problems "$name lies outside its tile"
          }
        }
      }
      if {[llength $missing]} {
        lappend problems "tile $column,$tile_row has room for a group but lacks [join $missing]"
      } else {
        incr groups
      }
    }
  }
  puts [format "spare groups %d on %d x %d tiles, %d spare cells, %.2f um2" $groups $columns $tile_rows \
    [dict size $spares] $spare_area]

  dict for {clock patterns} $spare_bank_anchors {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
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
      lappend problems "no registers match the $clock bank's anchors"
      continue
    }
    set bank 0
    set unused 0
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || ![string match spare_* [$inst getName]]} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL" || [clock_root $net] ne $clock || [clock_gated $net]} continue
      lassign [$inst getLocation] x y
      set distance [microns [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]]
      if {$distance > $spare_bank_reach} {
        lappend problems [format "bank flop %s of %s lies %.1f um from its anchors" [$inst getName] $clock $distance]
        continue
      }
      incr bank
      if {[tied $inst D] && [tied $inst SI] && [tied $inst SE]} {
        incr unused
      }
    }
    puts "$clock bank: $bank spare flops on the ungated clock within $spare_bank_reach um of $count anchors,\
      $unused of them unused with tied inputs"
    if {$bank < $spare_bank_size} {
      lappend problems "$clock has $bank spare flops on its ungated clock by its anchors, not $spare_bank_size"
    }
  }
} elseif {[info exists ::env(DBF_ECO_CELL_ANCHORS)]} {
  # A revision of a layout without spares places its own groups beside its
  # anchors and a full bank on each ungated clock (flow/eco_cells.tcl).
  set placed 0
  foreach clock {clk_core clk_reg} {
    set bank 0
    foreach inst [$block getInsts] {
      if {![string match "spare_[string map {clk_ ""} $clock]_bank_flop_*" [$inst getName]]} continue
      set net [[$inst findITerm CLK] getNet]
      if {[clock_root $net] eq $clock && ![clock_gated $net]} {
        incr bank
      }
    }
    if {$bank != $spare_bank_size} {
      lappend problems "$clock has $bank spare flops placed by the revision on its ungated clock, not $spare_bank_size"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr placed
    }
  }
  puts "spare cells: $placed placed by the revision around $::env(DBF_ECO_CELL_ANCHORS)"
} else {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend problems "[$inst getName] stands in configuration $config, which has no spares"
    }
  }
}
verdict spare_cells $problems

set problems {}
set chained {}
for {set index 0} {$index < 16} {incr index} {
  set expected [expr {$index < 14 ? "clk_core" : "clk_reg"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    set out {}
    foreach sink [through_buffers $net] {
      lassign $sink kind object
      if {$kind eq "port"} {
        lappend out [$object getName]
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next $object
      }
    }
    if {[llength $next] == 0} {
      if {"scan_out\[$index\]" ni $out} {
        lappend problems "chain $index ends at '[join $out]' after $length flops, [expr {$last eq "" ? "" : [$last getName]}]"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $index forks after $length flops"
      break
    }
    set flop [[lindex $next 0] getInst]
    if {[dict exists $chained $flop]} {
      lappend problems "[$flop getName] is in chains [dict get $chained $flop] and $index"
      break
    }
    dict set chained $flop $index
    set domain [clock_root [[$flop findITerm CLK] getNet]]
    if {$domain ne $expected} {
      lappend problems "chain $index holds [$flop getName] of $domain"
    }
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$last ne "" && [string match *meta_q* [$last getName]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "chain $index: $length flops"
}
# A flop off the chains must have its data, scan input and scan enable
# tied, as an unused spare has. Its name does not exempt it.
set scan_flops 0
set tied_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend problems "[$inst getName] is a plain flop ($master)"
  }
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[dict exists $chained $inst]} continue
    if {[tied $inst D] && [tied $inst SI] && [tied $inst SE]} {
      incr tied_flops
    } else {
      lappend problems "[$inst getName] is in no chain and has a live data, scan input or scan enable"
    }
  }
}
puts "$scan_flops scan flops, [dict size $chained] in chains, $tied_flops off the chains with tied inputs"
verdict scan_chains $problems

if {$failures} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
