source flow/settings.tcl
source scripts/checks/trace.tcl

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set mode $::env(CHECK_MODE)
set constraints $::env(CHECK_CONSTRAINTS)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set problems {}

# CLOCK-PATH TRANSITION LIMIT
# The limit is taken from the mode's own constraints as they are read, so
# that a value set through a variable or a sourced file is seen too. Where
# several are set, the smallest holds for every clock pin.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        if {$::clock_slew_limit eq "" || $word < $::clock_slew_limit} {
          set ::clock_slew_limit $word
        }
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# DESIGN AT THE CORNER
read_libraries $corner
set block [read_checked_database $database]
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$mode ne "func" && $clock_slew_limit eq ""} {
  puts "no clock-path transition limit in $mode, nothing to measure"
  exit 0
}
set parasitics [read_parasitics $block $spef [file rootname $report].spef]

# CLOCK NETWORK
# Every net from a clock port through buffers, inverters and clock gates.
set sinks {}
set network_nets {}
set pending {}
foreach port {clk_core clk_reg} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $network_nets [$net getId]]} continue
  dict set network_nets [$net getId] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[repeater_output $inst] ne ""} {
      lappend pending [[repeater_output $inst] getNet]
    } elseif {[is_flop $inst] || [is_macro $inst]} {
      lappend sinks $inst
    }
  }
}
if {[llength $sinks] == 0} {
  error "no clock sinks found from clk_core and clk_reg"
}

proc arrival {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# LATENCY AND SKEW
# A copy of a root gate that feeds SRAM clock chains shares the gate's
# enable net, and is reported under the gate's name.
proc root_gate_name {gate} {
  set enable [[$gate findITerm ENA] getNet]
  if {$enable ne "NULL" && ![string match *clock_gate.u_cell [$gate getName]]} {
    foreach iterm [$enable getITerms] {
      set other [$iterm getInst]
      if {$other ne $gate && [is_clock_gate $other] && [string match *clock_gate.u_cell [$other getName]]} {
        return "[plain_name $other] copy [plain_name $gate]"
      }
    }
  }
  return [plain_name $gate]
}

# INTERFACE REGISTERS
# The interface registers of a macro are those that drive its inputs and
# those that take its read data, through any logic but no other register.
proc interface_registers {macro} {
  set registers {}
  set visited {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_signal $iterm] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $direction,[$net getId]]} continue
    dict set visited $direction,[$net getId] 1
    if {$direction eq "backward"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set ends [list $driver]
    } else {
      set ends [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    }
    foreach iterm $ends {
      set inst [$iterm getInst]
      if {$inst eq $macro} continue
      if {[is_flop $inst]} {
        dict set registers $inst 1
      } elseif {![is_macro $inst] && ![is_clock_gate $inst]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || ![is_signal $other]} continue
          if {$direction eq "backward" && [$other isInputSignal]} {
            lappend pending [list [$other getNet] backward]
          } elseif {$direction eq "forward" && [$other isOutputSignal]} {
            lappend pending [list [$other getNet] forward]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# MACRO CLOCKS
# No lead is fixed: a macro's clock pin may come before or after its
# interface registers, because every path into and out of the macro is timed
# in sign-off with the macro's own setup, hold and clock-to-output arcs and
# the derate on its typical-only view. What this check holds is the
# structure that makes that timing hold in every cycle: the macro and all its
# interface registers hang below one root gate (or a copy of it), and every
# signal pin of the macro is timed in func for setup at SS and for hold at
# FF. The lead and the slack beside it are reported as figures, without a
# limit; sign-off judges the slack (Clocks, resets and crossings, section SRAM
# clocks).
#
# Two kinds of register reach the macros from outside their unit's gate,
# and are named here with their reason. Any other interface register below
# another gate, or on the ungated clock, fails the check.
set other_gate_registers {
  u_bist.bist_select_q* "the BIST select, held constant by case analysis in func and bist"
  picture_config_q* "the core's picture configuration, on the ungated clock, loaded between pictures"
}

proc allowed_elsewhere {register} {
  foreach {pattern reason} $::other_gate_registers {
    if {[string match $pattern [plain_name $register]]} {
      return 1
    }
  }
  return 0
}

proc macro_root {inst} {
  set path [clock_path [[clock_pin $inst] getNet]]
  if {[llength $path] < 2} {
    return "[lindex $path 0] (ungated)"
  }
  set name [root_gate_name [lindex $path 1]]
  return [lindex [split $name " "] 0]
}

proc timed_slack {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    return ""
  }
  return $value
}

# The hold-repair cells of the flow are named hold*. A cell counts for a
# macro when it lies in the fan-in of the macro's inputs and everything that
# it drives, through logic, ends at that macro's pins.
proc feeds_only {inst macro} {
  set pending [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet }]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {$sink eq $macro} continue
      if {[is_flop $sink] || [is_macro $sink] || [is_clock_gate $sink]} {
        return 0
      }
      foreach other [$sink getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return 1
}

proc hold_cells {macro} {
  set cells {}
  set visited {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_signal $iterm] && [$iterm isInputSignal] &&
        [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_flop $inst] || [is_macro $inst] || [is_clock_gate $inst]} continue
    if {[string match hold* [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [is_signal $other] && [$other isInputSignal]} {
        lappend pending [$other getNet]
      }
    }
  }
  set count 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name inst} $cells {
    if {![feeds_only $inst $macro]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $count $area]
}

proc worst_of {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}$values]
}

set macro_rows {}
if {$mode eq "func" && $corner in {SS FF}} {
  set macros [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} \
    [lmap sink $sinks { if {![is_macro $sink]} continue; set sink }]]
  foreach macro $macros {
    set name [plain_name $macro]
    set registers [interface_registers $macro]
    if {[llength $registers] == 0} {
      lappend problems "$name has no interface registers"
      continue
    }
    set root [macro_root $macro]
    set elsewhere 0
    set strangers {}
    foreach register $registers {
      set other [macro_root $register]
      if {$other eq $root} continue
      if {[allowed_elsewhere $register]} {
        incr elsewhere
      } else {
        dict lappend strangers $other [plain_name $register]
      }
    }
    dict for {other names} $strangers {
      lappend problems [format "%s hangs below %s, but %d of its interface registers below %s, first %s" $name $root \
        [llength $names] $other [lindex [lsort $names] 0]]
    }
    # Slack with the mode's derates, by pin class.
    set slack [dict create read {} address {} data {} enables {} input {}]
    set untimed {}
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq "NULL" || ![is_signal $iterm]} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "clk"} continue
      set pin [get_pins [string map {\\ ""} "[$macro getName]/$pin_name"]]
      if {[string match rd_out* $pin_name]} {
        set class read
      } elseif {[string match addr_in* $pin_name]} {
        set class address
      } elseif {[string match wd_in* $pin_name]} {
        set class data
      } elseif {$pin_name in {ce_in we_in}} {
        set class enables
      } else {
        lappend problems "$name has a signal pin $pin_name of no known class"
        continue
      }
      set value [timed_slack $pin [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]]
      if {$value eq ""} {
        lappend untimed $pin_name
        continue
      }
      dict lappend slack [expr {$corner eq "FF" && $class ne "read" ? "input" : $class}] $value
    }
    if {[llength $untimed]} {
      lappend problems [format "%s has %d signal pins untimed for %s at %s, first %s" $name [llength $untimed] \
        [expr {$corner eq "SS" ? "setup" : "hold"}] $corner [lindex $untimed 0]]
    }
    dict set macro_rows $name [list $root $registers $slack $macro $elsewhere]
  }
}


# Latency, lead and slew are read without derates, from the arrival of the
# rising clock edge at each pin.
unset_timing_derate

set channel [open $report w]
puts $channel "database $database, mode $mode, corner $corner, latency, lead and slew without derates, slack with the mode's derates, parasitics $parasitics"
if {$mode eq "func"} {
  set latency {}
  foreach sink $sinks {
    set path [clock_path [[clock_pin $sink] getNet]]
    set group [expr {[llength $path] > 1 ? [root_gate_name [lindex $path 1]] : "[lindex $path 0] (ungated)"}]
    set value [arrival [clock_pin $sink]]
    dict lappend latency [lindex $path 0] $value
    dict lappend latency $group $value
  }
  puts $channel [format "%-52s %6s %9s %9s %9s %9s" "clock or root gate" sinks "min ps" "mean ps" "max ps" "skew ps"]
  foreach group [lsort [dict keys $latency]] {
    set values [dict get $latency $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-52s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low $mean $high \
      [expr {$high - $low}]]
  }
}


# LEAD AND SLACK BY MACRO
# The lead of a macro is the mean arrival at its interface registers less
# the arrival at its clock pin; the smallest and largest over those
# registers stand beside it.
if {$mode eq "func" && $corner in {SS FF}} {
  puts $channel ""
  puts $channel "regs: interface registers; named: those of them below another gate, as the check names them"
  if {$corner eq "SS"} {
    puts $channel "macro clocks at SS: lead (ps), worst setup slack by pin class (ps)"
    puts $channel [format "%-40s %-24s %5s %5s %7s %7s %7s %7s %7s %7s %7s" macro "root gate" regs named lead min \
      max read address data enables]
  } else {
    puts $channel "macro clocks at FF: lead (ps), worst hold slack (ps), hold-repair cells that feed only the macro's inputs"
    puts $channel [format "%-40s %-24s %5s %5s %7s %7s %7s %7s %7s %6s %8s" macro "root gate" regs named lead min \
      max input read cells "area um2"]
  }
  dict for {name row} $macro_rows {
    lassign $row root registers slack macro elsewhere
    set pin_arrival [arrival [clock_pin $macro]]
    set leads [lmap register $registers { expr {[arrival [clock_pin $register]] - $pin_arrival} }]
    set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    set figures [format "%-40s %-24s %5d %5d %7.1f %7.1f %7.1f" $name $root [llength $registers] $elsewhere $lead \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    if {$corner eq "SS"} {
      puts $channel [format "%s %7s %7s %7s %7s" $figures [worst_of [dict get $slack read]] \
        [worst_of [dict get $slack address]] [worst_of [dict get $slack data]] [worst_of [dict get $slack enables]]]
    } else {
      lassign [hold_cells $macro] count area
      puts $channel [format "%s %7s %7s %6d %8.2f" $figures [worst_of [dict get $slack input]] \
        [worst_of [dict get $slack read]] $count $area]
    }
  }
}

# CLOCK-PIN SLEW
if {$clock_slew_limit eq ""} {
  puts $channel "\nno clock-path transition limit in $mode, clock slew not judged"
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  dict for {id net} $network_nets {
    foreach iterm [$net getITerms] {
      set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $clock_slew_limit} {
        incr over
      }
    }
  }
  puts $channel [format "\nclock-pin slew: worst %.1f ps at %s, limit %s ps, %d pins over" $worst $worst_pin \
    $clock_slew_limit $over]
  if {$over} {
    lappend problems "$over clock pins over the $clock_slew_limit ps limit in $mode at $corner, worst $worst_pin"
  }
}
close $channel

if {[llength $problems]} {
  puts "FAIL, [llength $problems] found:"
  foreach problem [lrange $problems 0 29] {
    puts "  $problem"
  }
  exit 1
}
puts "PASS"
