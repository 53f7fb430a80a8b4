source flow/settings.tcl
source scripts/checks/trace.tcl

set netlist $::env(CHECK_NETLIST)
set report $::env(CHECK_REPORT)
set limit 95.0
set units {u_bs clk_core u_decision clk_core u_filter clk_core u_store clk_core u_bist clk_core u_csr clk_reg}
set shared_gates {u_filter_halves u_filter}     ;# unit, the unit whose root gate clocks it
set block [read_checked_netlist $netlist]
set problems {}

# ROOT GATES
# Each unit's gate must hang straight off its clock port, with nothing but
# clock buffers between them. The clock tree may copy a root gate to clock
# SRAMs earlier. A gate on the same enable and test enable nets, also fed
# straight from the port, counts as the root gate, as in the clock check.
# Root gates of two units can share an enable (u_decision and u_filter), so
# another unit's root gate is never a copy.
proc gate_copies {gate clock} {
  set copies {}
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  foreach iterm [$enable getITerms] {
    set other [$iterm getInst]
    if {$other ne $gate && [is_clock_gate $other] && [[$iterm getMTerm] getName] eq "ENA" &&
        ![string match *_clock_gate.u_cell [$other getName]] && [[$other findITerm SE] getNet] eq $test_enable &&
        [clock_path [[$other findITerm CLK] getNet]] eq [list $clock]} {
      lappend copies $other
    }
  }
  return $copies
}

set root_gates {}
dict for {unit clock} $units {
  set gate [$block findInst "${unit}_clock_gate.u_cell"]
  if {$gate eq "NULL" || ![is_clock_gate $gate]} {
    lappend problems "$unit has no root gate ${unit}_clock_gate.u_cell"
    continue
  }
  set path [clock_path [[$gate findITerm CLK] getNet]]
  if {$path ne [list $clock]} {
    set gates [lmap step [lrange $path 1 end] { plain_name $step }]
    lappend problems "root gate of $unit is fed from [lindex $path 0] through $gates, not straight from $clock"
  }
  if {[gate_is_tied $gate]} {
    lappend problems "root gate of $unit has a constant enable"
    dict set root_gates $unit [list $gate]
    continue
  }
  dict set root_gates $unit [concat [list $gate] [gate_copies $gate $clock]]
}

# FLOPS AND MACROS
# A flop whose clock pin a tie cell drives, as an unused spare's, is never
# clocked, so it counts neither as gated nor as ungated.
proc clock_tied {inst} {
  set net [[clock_pin $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set tied_clocks 0
# A unit is the first level of the name below any generate block, so the
# filter halves at R = 2 (g_two_rows.u_filter_halves) count as a unit.
proc unit_of {name} {
  set levels [split $name .]
  while {[llength $levels] > 1 && [string match g_* [lindex $levels 0]]} {
    set levels [lrange $levels 1 end]
  }
  lindex $levels 0
}

set flops 0
set gated 0
set tied_only 0
set ungated {}
set unit_flops {}
set unit_macros {}
set root_flops {}
set root_macros {}
set fine_flops {}
foreach inst [$block getInsts] {
  set flop [is_flop $inst]
  set macro [is_macro $inst]
  if {!$flop && !$macro} continue
  if {$flop && [clock_tied $inst]} {
    incr tied_clocks
    continue
  }
  set path [clock_path [[clock_pin $inst] getNet]]
  set gates [lrange $path 1 end]
  set working [lmap gate $gates { if {[gate_is_tied $gate]} continue; set gate }]
  set name [plain_name $inst]
  set unit [unit_of $name]
  if {$flop} {
    incr flops
    if {[llength $working]} {
      incr gated
    } else {
      if {[llength $gates]} {
        incr tied_only
      }
      lappend ungated $name
    }
  }
  set owner [expr {[dict exists $shared_gates $unit] ? [dict get $shared_gates $unit] : $unit}]
  if {![dict exists $units $owner]} continue
  if {$flop} {
    dict incr unit_flops $unit
  } else {
    dict incr unit_macros $unit
  }
  set root_clock [lindex $path 0]
  if {$root_clock ne [dict get $units $owner]} {
    lappend problems "$name of $unit is clocked from $root_clock"
  }
  set unit_gates [expr {[dict exists $root_gates $owner] ? [dict get $root_gates $owner] : {}}]
  if {![llength [lmap gate $gates { if {$gate ni $unit_gates} continue; set gate }]]} {
    lappend problems "$name is not behind the root gate of $owner"
  } elseif {[lindex $gates 0] ni $unit_gates} {
    lappend problems "$name reaches the root gate of $owner through [plain_name [lindex $gates 0]] first"
  } elseif {$flop} {
    dict incr root_flops $unit
    if {[llength $working] > 1} {
      dict incr fine_flops $unit
    }
  } else {
    dict incr root_macros $unit
  }
}
if {$flops == 0} {
  error "no flops in $netlist"
}

# REPORT
set share [expr {100.0 * $gated / $flops}]
set channel [open $report w]
puts $channel "netlist $netlist"
proc count {counts unit} {
  expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}
}

# A unit behind another's root gate is listed after it, where the netlist has it.
set table_units {}
dict for {unit clock} $units {
  lappend table_units $unit
  dict for {shared owner} $shared_gates {
    if {$owner eq $unit && ([dict exists $unit_flops $shared] || [dict exists $unit_macros $shared])} {
      lappend table_units $shared
    }
  }
}
puts $channel [format "%-16s %7s %10s %10s %7s %10s" unit flops root-gated fine-gated macros root-gated]
foreach unit $table_units {
  puts $channel [format "%-16s %7d %10d %10d %7d %10d" $unit [count $unit_flops $unit] [count $root_flops $unit] \
    [count $fine_flops $unit] [count $unit_macros $unit] [count $root_macros $unit]]
}
puts $channel [format "flops %d, behind a working gate %d, %.2f%% (limit %.1f%%)" $flops $gated $share $limit]
puts $channel "flops behind gates with a constant enable only: $tied_only"
puts $channel "flops with a tied clock, left out: $tied_clocks"
puts $channel "ungated flops:"
foreach name $ungated {
  puts $channel "  $name"
}
close $channel
puts [format "%d of %d flops behind clock gates, %.2f%% (limit %.1f%%)" $gated $flops $share $limit]

if {$share < $limit} {
  lappend problems [format "only %.2f%% of flops are behind clock gates" $share]
}
if {[llength $problems]} {
  puts "FAIL, [llength $problems] found:"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  exit 1
}
puts "PASS"
