# SRAM CLOCK PINS
# The macros' clock pins are taken off their nets while the tree is built.
# Each is then fed from a net of its own root gate's tree through a short
# chain of buffers, the last beside the pin, and the tap is chosen so that
# the pin leads the macro's interface registers by the wanted time at FF.
# A tree net near enough to the pin arrives too late, and one long wire
# from an early net slows the whole tree it hangs on.

proc sram_macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# Each macro's clock source is kept as the name of the instance and pin
# that drive it, because the tree builder replaces the nets below them.
proc detach_sram_clocks {} {
  set sources {}
  foreach macro [sram_macros] {
    set pin [$macro findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    dict set sources [$macro getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $pin disconnect
  }
  return $sources
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets below a driver through buffers alone, each with the pin that drives
# it. Clock gates end the search, because a macro must see every edge of
# its root gate.
proc tree_nets {driver} {
  set found {}
  set pending [list [$driver getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

# Nets of the ungated tree above a root gate, nearest first. Each is driven
# by a tree buffer and reaches the gate through buffers alone.
proc upstream_nets {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
    lappend found $net
  }
  return $found
}

# Registers that drive the macro's inputs or take its read data, through
# any logic but no other register.
proc interface_registers {macro} {
  set registers {}
  set visited {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    lappend pending [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $direction,[$net getId]]} continue
    dict set visited $direction,[$net getId] 1
    if {$direction eq "backward"} {
      set driver [$net getFirstOutput]
      set ends [expr {$driver eq "NULL" ? {} : [list $driver]}]
    } else {
      set ends [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    }
    foreach iterm $ends {
      set inst [$iterm getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[is_register $inst]} {
        dict set registers $inst 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "backward" && [$other isInputSignal]} {
          lappend pending [list [$other getNet] backward]
        } elseif {$direction eq "forward" && [$other isOutputSignal]} {
          lappend pending [list [$other getNet] forward]
        }
      }
    }
  }
  return [dict keys $registers]
}

# With derates off, the early arrival of a two-corner session is that of
# the fast corner.
proc fast_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  get_property $pin arrival_min_rise
}

# A buffer beside the tap's driver, so that the tap takes no long wire,
# and one every segment along the way to the pin buffer, first along the
# logic band and then up or down the channel. A net must not take the name
# of an instance, because sign-off's timer then reads it without wires.
proc build_chain {tap from_x from_y to_x to_y count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_clock_buffer]
  set pin_master [[ord::get_db] findMaster $::sram_pin_buffer]
  set horizontal [expr {abs($to_x - $from_x)}]
  set length [expr {$horizontal + abs($to_y - $from_y)}]
  set chain {}
  set net $tap
  for {set step 0} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count)}]
    if {$along <= $horizontal} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $horizontal)}]
    }
    set buffer [odb::dbInst_create $block [expr {$step == $count ? $pin_master : $master}] ${name}_$step]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  return [list $chain $net]
}

proc remove_chain {chain} {
  set nets [lmap buffer $chain { [$buffer findITerm Y] getNet }]
  foreach buffer $chain {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc wire_delay {length} {
  expr {0.5 * $::m5_resistance * $::m5_capacitance * $length * $length + $::m5_resistance * $length * 3.0}
}

proc attach_sram_clocks {sources lead_target lead_tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster $::sram_pin_buffer] getWidth]
  unset_timing_derate
  estimate_parasitics -placement

  # A root gate is too weak for the chains' wires, so each gate with
  # macros below it gets a trunk buffer of its own beside it.
  set trunks {}
  dict for {name source} $sources {
    if {[dict exists $trunks $source]} continue
    lassign $source source_inst source_pin
    set gate [$block findInst $source_inst]
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] sram_clock_trunk_[dict size $trunks]]
    $trunk setLocation {*}[$gate getLocation]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect [[$gate findITerm $source_pin] getNet]
    set net [odb::dbNet_create $block sram_clock_trunk_net_[dict size $trunks]]
    $net setSigType CLOCK
    [$trunk findITerm Y] connect $net
    dict set trunks $source [$trunk findITerm Y]
  }

  # Early taps
  # The chain to a far macro is as slow as the registers' own tree, so the
  # root gate is copied onto the nets of the ungated tree above it. A copy
  # sees its clock earlier than the gate by the tree between them, which
  # its enable path must afford, so only nets within the gate's enable
  # slack less a margin are taken. A copy stands beside its gate, takes
  # every input of it and drives a trunk buffer of its own. A copy whose
  # trunk feeds no chain is removed again.
  set early_taps {}
  set copies {}
  dict for {source trunk} $trunks {
    lassign $source source_inst source_pin
    set gate [$block findInst $source_inst]
    set gate_name [string map {\\ ""} $source_inst]
    set budget [expr {[get_property [get_pins $gate_name/ENA] slack_max] - $::sram_gate_margin}]
    set gate_clock [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    lassign [$gate getLocation] copy_x copy_y
    foreach net [upstream_nets $gate] {
      set driver [$net getFirstOutput]
      set driver_pin [get_pins [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
      set earlier [expr {$gate_clock - [get_property $driver_pin arrival_max_rise]}]
      puts [format "SRAM CLOCK %s: net %s %.1f ps ahead, enable budget %.1f ps" $gate_name [$net getName] $earlier $budget]
      if {$earlier > $budget} break
      set index [llength $copies]
      set copy [odb::dbInst_create $block [$gate getMaster] sram_clock_gate_$index]
      $copy setLocation $copy_x $copy_y
      $copy setPlacementStatus PLACED
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set input_net [expr {[[$iterm getMTerm] getName] eq "CLK" ? $net : [$iterm getNet]}]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
      set gated [odb::dbNet_create $block sram_clock_gate_net_$index]
      $gated setSigType CLOCK
      [$copy findITerm $source_pin] connect $gated
      set early [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] sram_clock_early_$index]
      $early setLocation $copy_x $copy_y
      $early setPlacementStatus PLACED
      [$early findITerm A] connect $gated
      set early_net [odb::dbNet_create $block sram_clock_early_net_$index]
      $early_net setSigType CLOCK
      [$early findITerm Y] connect $early_net
      dict lappend early_taps $source [$early findITerm Y]
      lappend copies [list $copy $gated $early $early_net]
    }
  }
  estimate_parasitics -placement

  # Register means and taps, before any chain loads the tree
  set plans {}
  foreach macro [sram_macros] {
    set registers [interface_registers $macro]
    if {![llength $registers]} {
      error "[$macro getName] has no interface registers"
    }
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [fast_arrival [$register findITerm CLK]]}]
    }
    lassign [dict get $sources [$macro getName]] source_inst source_pin
    set trunk [dict get $trunks [list $source_inst $source_pin]]
    set taps [list [list [$trunk getNet] $trunk [fast_arrival $trunk]]]
    if {[dict exists $early_taps [list $source_inst $source_pin]]} {
      foreach early [dict get $early_taps [list $source_inst $source_pin]] {
        lappend taps [list [$early getNet] $early [fast_arrival $early]]
      }
    }
    foreach entry [tree_nets [[$block findInst $source_inst] findITerm $source_pin]] {
      lassign $entry tap driver
      if {[string match ICG* [[[$driver getInst] getMaster] getName]] || [string match sram_clock* [$tap getName]]} continue
      lappend taps [list $tap $driver [fast_arrival $driver]]
    }
    lappend plans [list $macro [llength $registers] [expr {$sum / [llength $registers]}] $taps]
  }

  set rows {}
  set index 0
  foreach plan $plans {
    lassign $plan macro register_count register_mean taps
    set clock_pin [$macro findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    # One micron clear of the halo, so that the buffer stays off the endcap
    # at the end of the channel's rows.
    set offset [expr {round(($::macro_halo_x + 1.0) * $dbu)}]
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $offset : [$box xMin] - $offset - $width}]
    set y [expr {min($pin_y, [$box yMax] - round(2.0 * $dbu))}]
    set wanted [expr {$register_mean - $lead_target}]

    # Taps in order of how near their predicted arrival lies to the wanted one
    set candidates {}
    foreach entry $taps {
      lassign $entry tap driver arrival
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set count [expr {max(1, int(ceil($length / $::sram_chain_segment)))}]
      set predicted [expr {$arrival + $::sram_buffer_delay + $count * ($::sram_buffer_delay + [wire_delay [expr {$length / $count}]])}]
      lappend candidates [list [expr {abs($predicted - $wanted)}] $tap $driver_x $driver_y $count $length]
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
      lassign $candidate miss tap driver_x driver_y count length
      lassign [build_chain $tap $driver_x $driver_y $x $y $count sram_clock_$index] chain net
      $clock_pin connect $net
      estimate_parasitics -placement
      set lead [expr {$register_mean - [fast_arrival $clock_pin]}]
      $clock_pin disconnect
      remove_chain $chain
      if {$best eq "" || abs($lead - $lead_target) < abs([lindex $best 0] - $lead_target)} {
        set best [list $lead $tap $driver_x $driver_y $count $length]
      }
      if {abs($lead - $lead_target) <= $lead_tolerance} break
    }
    lassign $best lead tap driver_x driver_y count length
    lassign [build_chain $tap $driver_x $driver_y $x $y $count sram_clock_$index] chain net
    $clock_pin connect $net
    lappend rows [list [$macro getName] $register_count $register_mean $lead [expr {$count + 1}] $length [$tap getName]]
    incr index
  }
  foreach copy $copies {
    lassign $copy gate gated early early_net
    if {[llength [$early_net getITerms]] > 1} continue
    odb::dbInst_destroy $early
    odb::dbNet_destroy $early_net
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
  }
  estimate_parasitics -placement

  puts [format "%-42s %9s %9s %8s %8s %8s  %s" macro registers "regs ps" "lead ps" buffers "way um" tap]
  foreach row $rows {
    puts [format "%-42s %9d %9.1f %8.1f %8d %8.1f  %s" {*}$row]
  }
}

# CLOCK GATE DRIVE
# An inferred gate drives its flops with no tree behind it. A gate whose
# flops lie spread out leaves the farthest of them a slow edge, so it is
# sized up, and at the largest size moved to SLVT, until the slew at its
# flops' clock pins is in hand. The root gates stay as synthesis left them.
proc sink_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc size_clock_gates {} {
  set db [ord::get_db]
  set largest [lindex $::clock_gate_sizes end]
  for {set pass 0} {$pass <= [llength $::clock_gate_sizes]} {incr pass} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(ICGx\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
      if {[string match *clock_gate.u_cell [$inst getName]]} continue
      set index [lsearch $::clock_gate_sizes $size]
      if {$index < 0 || ($size eq $largest && $vt eq "SL")} continue
      if {[sink_slew $inst] <= $::clock_gate_slew} continue
      if {$size eq $largest} {
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
      } else {
        $inst swapMaster [$db findMaster [lindex $::clock_gate_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
      }
      incr resized
    }
    puts "CLOCK GATES pass $pass: $resized sized up"
    if {!$resized} break
    estimate_parasitics -placement
  }
}

# FAR GATED REGISTERS
# Synthesis gives each inferred gate the registers of one enable, and the
# placer puts each register where its data pulls it. A register far from
# its gate hangs on a leaf of its own at the end of a long wire below the
# gate, so its clock arrives late by that wire. Where such a register also
# launches a path with little setup slack on the placement estimates, it
# gets a copy of its gate beside it, on the gate's clock, enable and test
# enable. The tree then balances the copy's clock pin with the other sinks
# of the root gate above, and the register's clock arrives with theirs plus
# one gate. Each gate gets one copy at most, for all its such registers.
# The macros must still be on their clock nets, since the paths that make a
# register critical often end at a macro's input.
proc register_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc far_gated_registers {reach slack_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match clockgate* [$gate getName]]} {
      continue
    }
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $gate || ![is_register $inst]} continue
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)) / double($dbu)}]
      if {$distance <= $reach} continue
      set slack [register_setup_slack $inst]
      if {$slack >= $slack_limit} continue
      lappend far [list $iterm $distance $slack]
    }
    if {[llength $far]} {
      lappend found [list $gate $far]
    }
  }
  return $found
}

proc copy_far_gates {reach slack_limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set copies 0
  foreach entry [far_gated_registers $reach $slack_limit] {
    lassign $entry gate far
    set copy [odb::dbInst_create $block [$gate getMaster] clockgate_copy_$copies]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block clockgate_copy_net_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach register $far {
      lassign $register iterm distance slack
      set inst [$iterm getInst]
      $iterm disconnect
      $iterm connect $copy_net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      puts [format "GATE COPY %s: %s at %.1f um, setup slack %.1f ps" [$copy getName] [$inst getName] $distance $slack]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts [format "GATE COPY %s of %s takes %d registers" [$copy getName] [$gate getName] [llength $far]]
    incr copies
  }
  puts "GATE COPY $copies gates copied (reach $reach um, slack below $slack_limit ps)"
}
