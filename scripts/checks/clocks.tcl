source flow/settings.tcl
source scripts/checks/trace.tcl

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set mode $::env(CHECK_MODE)
set constraints $::env(CHECK_CONSTRAINTS)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set lead_range {40.0 60.0}
set lead_corner FF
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
unset_timing_derate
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

set channel [open $report w]
puts $channel "database $database, mode $mode, corner $corner, no derates, parasitics $parasitics"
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

# SRAM LEAD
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

if {$mode eq "func" && $corner eq $lead_corner} {
  lassign $lead_range lead_min lead_max
  puts $channel ""
  puts $channel [format "%-42s %9s %9s %9s %9s %9s" macro "pin ps" registers "lead ps" "min ps" "max ps"]
  foreach macro [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $sinks] {
    if {![is_macro $macro]} continue
    set pin_arrival [arrival [clock_pin $macro]]
    set registers [interface_registers $macro]
    if {[llength $registers] == 0} {
      lappend problems "[plain_name $macro] has no interface registers"
      continue
    }
    set leads [lmap register $registers { expr {[arrival [clock_pin $register]] - $pin_arrival} }]
    set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    puts $channel [format "%-42s %9.1f %9d %9.1f %9.1f %9.1f" [plain_name $macro] $pin_arrival [llength $registers] \
      $lead [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    if {$lead < $lead_min || $lead > $lead_max} {
      lappend problems [format "%s leads its interface registers by %.1f ps, not %.0f to %.0f" [plain_name $macro] \
        $lead $lead_min $lead_max]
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
