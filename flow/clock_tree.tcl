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
    set offset [expr {round(($::macro_halo_x + 0.5) * $dbu)}]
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
  estimate_parasitics -placement

  puts [format "%-42s %9s %9s %8s %8s %8s  %s" macro registers "regs ps" "lead ps" buffers "way um" tap]
  foreach row $rows {
    puts [format "%-42s %9d %9.1f %8.1f %8d %8.1f  %s" {*}$row]
  }
}

# CLOCK GATE DRIVE
# An inferred gate drives its flops with no tree behind it. A gate whose
# flops lie spread out leaves them a slow edge, so it is sized up until
# the slew at its output is in hand. The root gates stay as synthesis
# left them.
proc size_clock_gates {} {
  set db [ord::get_db]
  for {set pass 0} {$pass < 4} {incr pass} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(ICGx\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
      if {[string match *clock_gate.u_cell [$inst getName]]} continue
      set index [lsearch $::clock_gate_sizes $size]
      if {$index < 0 || $index == [llength $::clock_gate_sizes] - 1} continue
      set pin [get_pins [string map {\\ ""} [$inst getName]]/GCLK]
      if {[get_property $pin slew_max_rise] <= $::clock_gate_slew} continue
      $inst swapMaster [$db findMaster [lindex $::clock_gate_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
      incr resized
    }
    puts "CLOCK GATES pass $pass: $resized sized up"
    if {!$resized} break
    estimate_parasitics -placement
  }
}
