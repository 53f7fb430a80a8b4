source flow/settings.tcl
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set constraints $::env(CHECK_CONSTRAINTS)
set table $::env(CHECK_TABLE)
set wrapper $::env(CHECK_WRAPPER)

# Model and block may differ by 2 ps on any port's slack. The model's
# clock-to-output arcs are tables over the load, read between their index
# points, and differed by up to 0.9 ps on the routed block.
set tolerance 2.0

# PORT CLOCKS AND ENVIRONMENT
# Periods, uncertainty, each port's clock and the block's derates are read
# from the mode's written constraints, so that both sides are timed alike.
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
set periods {}
set uncertainty {}
set port_clock {}
set environment {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
    dict set uncertainty $clock $check $value
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port [list $direction $clock]
  } elseif {[regexp {^set_(timing_derate|case_analysis) } $line]} {
    lappend environment $line
  }
}
if {![dict size $periods] || ![dict size $port_clock]} {
  error "no clocks or port delays read from $constraints"
}
# The resets have no input delay in the constraints, and scan enable and
# test mode are held by case analysis. They are listed with their clocks so
# that an arc on one side only shows.
set reset_ports {rst_core_n rst_reg_n}
dict set port_clock rst_core_n {input clk_core}
dict set port_clock rst_reg_n {input clk_reg}
foreach port {scan_en test_mode} {
  dict set port_clock $port {input clk_core}
}

# DESIGN
if {$side eq "block"} {
  if {$::env(CHECK_SPEF) eq ""} {
    error "no parasitics given (CHECK_SPEF)"
  }
  read_libraries $corner
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
} else {
  set model $::env(CHECK_MODEL)
  if {![file exists $model]} {
    error "$model does not exist"
  }
  read_liberty $model
  read_verilog $wrapper
  link_design dbf_wrapper
}

# PROBE CONSTRAINTS
# Each port is timed against its own clock with zero budgets, and paths
# between the clocks are left out on both sides. The model holds the
# block's derates in its checks but not in its delay arcs, so it gets the
# global early and late derates as a top level would give it.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  dict for {check value} [dict get $uncertainty $clock] {
    set_clock_uncertainty -$check $value [get_clocks $clock]
  }
}
set clocks [dict keys $periods]
set_false_path -from [get_clocks [lindex $clocks 0]] -to [get_clocks [lindex $clocks 1]]
set_false_path -from [get_clocks [lindex $clocks 1]] -to [get_clocks [lindex $clocks 0]]
foreach line $environment {
  if {$side eq "block" || [regexp {^set_timing_derate -(early|late) \S+$} $line]
      || [string match "set_case_analysis * \[get_ports *" $line]} {
    eval $line
  }
}
dict for {port entry} $port_clock {
  lassign $entry direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set_load 4 [get_ports $port]
  }
}
foreach port $reset_ports {
  set_false_path -hold -from [get_ports $port]
}

# SLACK BY PORT
proc port_slack {port direction path_delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $path_delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $path_delay -group_path_count 1]
  }
  set slacks [lmap end $ends { get_property $end slack }]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set figures {}
dict for {port entry} $port_clock {
  set direction [lindex $entry 0]
  foreach path_delay {max min} {
    dict set figures "$port $path_delay" [port_slack $port $direction $path_delay]
  }
}

# The model is timed as the one instance of a wrapper with the block's ports.
if {$side eq "block"} {
  set ranges {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index ""
    regexp {^(.+)\[([0-9]+)\]$} $name -> name index
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $ranges $name]} {
      dict set ranges $name [list $direction $index $index]
    } elseif {$index ne ""} {
      lassign [dict get $ranges $name] direction low high
      dict set ranges $name [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
    }
  }
  set channel [open $wrapper w]
  puts $channel "module dbf_wrapper ([join [dict keys $ranges] {, }]);"
  dict for {name range} $ranges {
    lassign $range direction low high
    if {$low eq ""} {
      puts $channel "  $direction $name;"
    } else {
      puts $channel "  $direction \[$high:$low\] $name;"
    }
  }
  puts $channel "  dbf u_dbf ([join [lmap name [dict keys $ranges] { string cat .$name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel

  set channel [open $table w]
  dict for {key slack} $figures {
    puts $channel "$key $slack"
  }
  close $channel
  puts "block figures of [dict size $figures] port checks written to $table"
  exit 0
}

# COMPARISON
set channel [open $table]
set block_figures {}
foreach line [split [read -nonewline $channel] \n] {
  if {[llength $line] != 3} {
    error "unread line in $table: $line"
  }
  dict set block_figures "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $channel
if {[dict size $block_figures] != [dict size $figures]} {
  error "$table has [dict size $block_figures] port checks, the model [dict size $figures]"
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-24s %-4s %10s %10s %8s" port path block_ps model_ps diff_ps]
set failed 0
set compared 0
set worst 0.0
set worst_key none
dict for {key block_slack} $block_figures {
  set model_slack [dict get $figures $key]
  if {$block_slack eq "none" && $model_slack eq "none"} {
    continue
  }
  if {$block_slack eq "none" || $model_slack eq "none"} {
    puts $report [format "%-24s %-4s %10s %10s %8s  FAIL" {*}$key $block_slack $model_slack -]
    incr failed
    continue
  }
  set difference [expr {$model_slack - $block_slack}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  FAIL"
    incr failed
  }
  puts $report [format "%-24s %-4s %10.2f %10.2f %8.2f%s" {*}$key $block_slack $model_slack $difference $verdict]
}
close $report
puts [format "model %s at %s: %d port checks compared, worst difference %.2f ps (%s), tolerance %.1f ps" \
  [file tail $model] $corner $compared $worst $worst_key $tolerance]
if {$failed || !$compared} {
  puts "MODEL FAIL: $failed port checks differ by more than $tolerance ps or are missing on one side"
  exit 1
}
puts "MODEL PASS"
