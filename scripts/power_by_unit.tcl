source flow/settings.tcl
source scripts/checks/trace.tcl

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set activity_dir $::env(CHECK_DIR)
set vcd_options $::env(CHECK_VCD_OPTIONS)
set report $::env(CHECK_REPORT)
set scope dbf_power_harness/tb/dut
set runs {workload quarter idle}
set units {u_store u_bs u_decision u_filter_halves u_filter u_csr u_bist top}

read_libraries {TT}
set block [read_checked_database $database]
read_sdc constraints/func.sdc
set parasitics [read_parasitics $block $spef [file rootname $report].spef]
if {$parasitics ne "placement estimates"} {
  set_propagated_clock [all_clocks]
}

# UNIT OF A NAME
# The netlist is flat, so only registers, macros and the root gates keep
# their hierarchical names.
proc unit_of_name {name} {
  set path [split [lindex [split $name $] 0] .]
  set first [lindex $path 0]
  if {$first eq "g_two_rows" && [lindex $path 1] eq "u_filter_halves"} {
    return u_filter_halves
  }
  if {$first in $::units && [llength $path] > 1} {
    return $first
  }
  return top
}

proc vote {variable name label} {
  upvar 1 $variable votes
  set count [expr {[dict exists $votes $name $label] ? [dict get $votes $name $label] : 0}]
  dict set votes $name $label [incr count]
}

# A tie goes to the unit listed first, so that a border cell lands in the
# same unit on every run.
proc majority {votes} {
  set best ""
  set best_count -1
  foreach label [lsort [dict keys $votes]] {
    set count [dict get $votes $label]
    if {$count > $best_count} {
      set best $label
      set best_count $count
    }
  }
  return $best
}

# CELL CLASSES
# The clock network is every gate, buffer and inverter whose outputs are all
# clock nets, as in the power report's clock group.
set clock_cells {}
foreach cell [get_cells *] {
  if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} continue
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clock [llength $outputs]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {$clock} {
    dict set clock_cells [string map {\\ ""} [get_full_name $cell]] 1
  }
}

set kind {}
set label {}
set insts {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  set name [plain_name $inst]
  dict set insts $name $inst
  if {[is_macro $inst]} {
    dict set kind $name macro
    dict set label $name [list [unit_of_name $name] clk_core]
  } elseif {[is_flop $inst]} {
    dict set kind $name register
  } elseif {[dict exists $clock_cells $name]} {
    dict set kind $name [expr {[is_clock_gate $inst] ? "gate" : "repeater"}]
  } else {
    dict set kind $name logic
  }
}

# ROOT GATES
# A gate on the enable net of a unit's root gate is a copy of it.
set root_enables {}
foreach inst [$block getInsts] {
  if {[string match *_clock_gate.u_cell [$inst getName]]} {
    lappend root_enables [[[$inst findITerm ENA] getNet] getId]
  }
}
proc is_root_gate {inst} {
  set net [[$inst findITerm ENA] getNet]
  expr {$net ne "NULL" && [$net getId] in $::root_enables}
}

# CLOCK CHAINS
# The clock cells from a net's driver up to its port, nearest first.
proc clock_chain {net} {
  global chain_memo
  set key [$net getId]
  if {[info exists chain_memo($key)]} {
    return $chain_memo($key)
  }
  set chain {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set chain [concat [list $inst] [clock_chain [[$inst findITerm CLK] getNet]]]
    } elseif {[repeater_output $inst] ne ""} {
      set chain [concat [list $inst] [clock_chain [[repeater_input $inst] getNet]]]
    }
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set chain [list [$bterm getName]]
      }
    }
  }
  set chain_memo($key) $chain
  return $chain
}

# REGISTERS AND THE CLOCK CELLS ABOVE THEM
# Each register votes its unit onto every clock cell above it, and is
# classed by whether a gate other than a root gate clocks it.
set gating {}
set clock_votes {}
dict for {name inst} $insts {
  if {[dict get $kind $name] ni {register macro}} continue
  set chain [clock_chain [[clock_pin $inst] getNet]]
  set port [lindex $chain end]
  set cells [lrange $chain 0 end-1]
  set unit [unit_of_name $name]
  if {[dict get $kind $name] eq "register"} {
    dict set label $name [list $unit $port]
    set class none
    foreach cell $cells {
      if {[is_clock_gate $cell]} {
        if {![is_root_gate $cell]} {
          set class fine
          break
        }
        set class root
      }
    }
    dict set gating $name $class
  }
  foreach cell $cells {
    vote clock_votes [plain_name $cell] [list $unit $port]
  }
}

# Clock cells below a fine gate form that gate's branch, the rest the trunk.
set region {}
dict for {name inst} $insts {
  if {[dict get $kind $name] ni {gate repeater}} continue
  set votes [expr {[dict exists $clock_votes $name] ? [dict get $clock_votes $name] : {}}]
  if {![dict size $votes]} {
    dict set label $name {top clk_core}
  } else {
    dict set label $name [majority $votes]
  }
  if {[dict get $kind $name] eq "gate"} {
    set input [[$inst findITerm CLK] getNet]
  } else {
    set input [[repeater_input $inst] getNet]
  }
  set fine [expr {[dict get $kind $name] eq "gate" && ![is_root_gate $inst]}]
  foreach cell [lrange [clock_chain $input] 0 end-1] {
    if {[is_clock_gate $cell] && ![is_root_gate $cell]} {
      set fine 1
    }
  }
  dict set region $name [expr {$fine ? "branch" : "trunk"}]
}

# LOGIC
# Each gate goes with the nearest register or macro input that it feeds.
# Gates that feed none drive only output ports, and take their drivers'.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set votes {}
dict for {name inst} $insts {
  if {[dict get $kind $name] ni {register macro}} continue
  set clock_net [expr {[is_flop $inst] ? [[clock_pin $inst] getNet] : ""}]
  foreach net [input_nets $inst] {
    if {$net eq $clock_net} continue
    set source [driver_of $net]
    if {$source eq ""} continue
    set source_name [plain_name $source]
    if {[dict exists $kind $source_name] && [dict get $kind $source_name] eq "logic" &&
        ![dict exists $label $source_name]} {
      vote votes $source_name [dict get $label $name]
    }
  }
}
while {[dict size $votes]} {
  set level {}
  dict for {name counts} $votes {
    dict set label $name [majority $counts]
    lappend level $name
  }
  set votes {}
  foreach name $level {
    foreach net [input_nets [dict get $insts $name]] {
      set source [driver_of $net]
      if {$source eq ""} continue
      set source_name [plain_name $source]
      if {[dict exists $kind $source_name] && [dict get $kind $source_name] eq "logic" &&
          ![dict exists $label $source_name]} {
        vote votes $source_name [dict get $label $name]
      }
    }
  }
}

set changed 1
while {$changed} {
  set changed 0
  dict for {name cell_kind} $kind {
    if {$cell_kind ne "logic" || [dict exists $label $name]} continue
    set counts {}
    foreach net [input_nets [dict get $insts $name]] {
      set source [driver_of $net]
      if {$source ne "" && [dict exists $label [plain_name $source]]} {
        dict incr counts [dict get $label [plain_name $source]]
      }
    }
    if {[dict size $counts]} {
      dict set label $name [majority $counts]
      set changed 1
    }
  }
}
dict for {name cell_kind} $kind {
  if {![dict exists $label $name]} {
    dict set label $name {top clk_core}
  }
}

# PART OF EACH CELL
# Registers by their gating, logic, and the clock network as branch or
# trunk. Macros are reported beside the standard cells.
proc part_of {name} {
  switch [dict get $::kind $name] {
    register { return "registers [dict get $::gating $name]" }
    logic { return logic }
    macro { return macro }
    default { return "clock [dict get $::region $name]" }
  }
}
set counts {}
dict for {name cell_kind} $kind {
  dict incr counts "[lindex [dict get $label $name] 0] [part_of $name]"
}

# POWER OF EACH RUN
# Each cell's internal, switching and leakage power is added to its unit,
# clock and part.
proc add {variable keys value} {
  upvar 1 $variable sums
  set sum [expr {[dict exists $sums {*}$keys] ? [dict get $sums {*}$keys] : 0.0}]
  dict set sums {*}$keys [expr {$sum + $value}]
}

set sums {}
set stems {}
foreach run $runs {
  set vcd $activity_dir/$run.vcd
  if {![file exists $vcd]} {
    error "activity $vcd does not exist"
  }
  read_vcd {*}$vcd_options -scope $scope $vcd
  sta::redirect_string_begin
  report_power -instances [get_cells *] -digits 6
  set text [sta::redirect_string_end]
  set read 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]} continue
    if {![string is double -strict $total]} continue
    set name [string map {\\ ""} $name]
    if {![dict exists $kind $name]} continue
    incr read
    lassign [dict get $label $name] unit clock
    set part [part_of $name]
    foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
      add sums [list $run [list $unit $clock $part $key]] $value
    }
    if {[dict get $kind $name] eq "register"} {
      regsub {(\[\d+\])*\$.*$} $name "" stem
      add stems [list $run $stem] $total
    }
  }
  if {$read == 0} {
    error "no instance power read for $run"
  }
  puts "$run: power of $read cells read"
}

# SUMS
# total_of run ?unit? ?clock? ?part? ?key? adds up every entry that matches.
proc total_of {run {unit *} {clock *} {part *} {key total}} {
  set sum 0.0
  dict for {entry value} [dict get $::sums $run] {
    lassign $entry entry_unit entry_clock entry_part entry_key
    if {[string match $unit $entry_unit] && [string match $clock $entry_clock] && [string match $part $entry_part] &&
        $entry_key eq $key} {
      set sum [expr {$sum + $value}]
    }
  }
  return $sum
}

proc milliwatts {value} {
  format %.3f [expr {1e3 * $value}]
}

proc share {value full} {
  if {$full <= 0} {
    return "-"
  }
  format %.1f%% [expr {100.0 * $value / $full}]
}

set channel [open $report w]
puts $channel "database $database"
puts $channel "parasitics $parasitics"
puts $channel "corner typical, mW"
puts $channel "of full: quarter-rate power as a share of the full-load standard-cell power"
puts $channel "of own: quarter-rate power as a share of the same row at full load"
puts $channel "internal, switching: the quarter run's"
puts $channel ""

# BY UNIT
# The clock network is its own row here, as in the power report.
set full [expr {[total_of workload] - [total_of workload * * macro]}]
puts $channel [format "%-17s %10s %10s %10s %9s %9s" unit "workload" "quarter" "idle" "of full" "of own"]
foreach unit $units {
  set values {}
  foreach run $runs {
    lappend values [expr {[total_of $run $unit * registers*] + [total_of $run $unit * logic]}]
  }
  puts $channel [format "%-17s %10s %10s %10s %9s %9s" $unit {*}[lmap value $values { milliwatts $value }] \
    [share [lindex $values 1] $full] [share [lindex $values 1] [lindex $values 0]]]
}
set values [lmap run $runs { total_of $run * * clock* }]
puts $channel [format "%-17s %10s %10s %10s %9s %9s" "clock network" {*}[lmap value $values { milliwatts $value }] \
  [share [lindex $values 1] $full] [share [lindex $values 1] [lindex $values 0]]]
set values [lmap run $runs { expr {[total_of $run] - [total_of $run * * macro]} }]
puts $channel [format "%-17s %10s %10s %10s %9s %9s" "standard cells" {*}[lmap value $values { milliwatts $value }] \
  [share [lindex $values 1] $full] [share [lindex $values 1] [lindex $values 0]]]
set values [lmap run $runs { total_of $run * * macro }]
puts $channel [format "%-17s %10s %10s %10s" "macros" {*}[lmap value $values { milliwatts $value }]]
puts $channel ""

# BY CLOCK
puts $channel [format "%-17s %10s %10s %10s %9s" clock "workload" "quarter" "idle" "of full"]
foreach clock {clk_core clk_reg} {
  set values [lmap run $runs { expr {[total_of $run * $clock] - [total_of $run * $clock macro]} }]
  puts $channel [format "%-17s %10s %10s %10s %9s" $clock {*}[lmap value $values { milliwatts $value }] \
    [share [lindex $values 1] $full]]
}
puts $channel ""

# BY PART
# Registers behind a fine gate, behind a root gate only, or behind none.
# The trunk is the root gates and the tree above the fine gates, which also
# clocks every register without a fine gate. A branch is a fine gate and the
# tree below it.
set part_names {
  {registers fine} "registers, fine gate"
  {registers root} "registers, root only"
  {registers none} "registers, no gate"
  logic "logic"
  {clock branch} "clock, fine branches"
  {clock trunk} "clock, trunk"
}
puts $channel [format "%-22s %7s %10s %10s %10s %9s %9s %9s" part cells "workload" "quarter" "idle" "internal" "switching" \
  "of full"]
foreach {part text} $part_names {
  set cells 0
  dict for {entry count} $counts {
    if {[lrange $entry 1 end] eq $part} {
      incr cells $count
    }
  }
  set values [lmap run $runs { total_of $run * * $part }]
  puts $channel [format "%-22s %7d %10s %10s %10s %9s %9s %9s" $text $cells {*}[lmap value $values { milliwatts $value }] \
    [milliwatts [total_of quarter * * $part internal]] [milliwatts [total_of quarter * * $part switching]] \
    [share [lindex $values 1] $full]]
}
puts $channel ""

# UNIT BY PART
foreach run $runs {
  puts $channel $run
  puts $channel [format "%-17s %9s %9s %9s %9s %9s %9s %9s" unit "reg fine" "reg root" "reg none" logic branch trunk total]
  foreach unit $units {
    set values [lmap {part text} $part_names { total_of $run $unit * $part }]
    puts $channel [format "%-17s %9s %9s %9s %9s %9s %9s %9s" $unit {*}[lmap value $values { milliwatts $value }] \
      [milliwatts [tcl::mathop::+ {*}$values]]]
  }
  puts $channel ""
}

# CELLS OF EACH UNIT BY PART
puts $channel [format "%-17s %9s %9s %9s %9s %9s %9s" unit "reg fine" "reg root" "reg none" logic branch trunk]
foreach unit $units {
  set row {}
  foreach {part text} $part_names {
    lappend row [expr {[dict exists $counts "$unit $part"] ? [dict get $counts "$unit $part"] : 0}]
  }
  puts $channel [format "%-17s %9d %9d %9d %9d %9d %9d" $unit {*}$row]
}
puts $channel ""

# REGISTER GROUPS
# The register groups of highest power at quarter rate, with their
# power in every run.
set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $stems quarter]]
puts $channel [format "%-52s %10s %10s %10s" "register group" "workload" "quarter" "idle"]
foreach {stem value} [lrange $ranked 0 79] {
  set values [lmap run $runs { expr {[dict exists $stems $run $stem] ? [dict get $stems $run $stem] : 0.0} }]
  puts $channel [format "%-52s %10s %10s %10s" $stem {*}[lmap value $values { milliwatts $value }]]
}
close $channel
puts "power by unit in $report"
