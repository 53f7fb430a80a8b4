source flow/settings.tcl

set stage $::env(DBF_GATE_STAGE)
set config $::env(DBF_CONFIG)
set pending_file signoff/pending
set failures {}

proc pending_lists {key} {
  if {![file exists $::pending_file]} {
    return 0
  }
  set handle [open $::pending_file]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    if {[string match "$key*" [string trim $row]]} {
      return 1
    }
  }
  return 0
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_libraries {SS FF}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is unplaced or outside the core"
  }
}
if {$macro_count != 24} {
  fail "$macro_count macros in the layout, 24 expected"
}
puts "macros $macro_count"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}
# Cells placed after the floorplan join the supplies in the routing stage.
set routed_stage [expr {$stage in {route eco}}]
if {$routed_stage} {
  set floating 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    fail "$floating supply pins on no net"
  }
  puts "floating supply pins $floating"
}

# ROUTING
if {$routed_stage} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "unrouted nets $unrouted"
  if {$unrouted > 0} {
    fail "$unrouted signal nets have no wire"
  }

  # A metal revision's router writes its markers from the metal change.
  set report $build_dir/reports/[expr {[string match dbf_eco* $config] ? "metal_eco" : $stage}]_drc.rpt
  if {![file exists $report]} {
    fail "router DRC report $report is missing"
  } else {
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "router DRC markers $markers"
    if {$markers > 0 && ![pending_lists "$config:routing"]} {
      fail "$markers router DRC markers, not listed in $pending_file"
    }
  }
}

# SLACK
# Unconstrained endpoints and constraints that match nothing are judged by
# the early sign-off run in every mode, so they are not repeated here.
# A routed stage is timed on extracted wires, one mode and corner a session,
# and its summary is read here; earlier stages are timed on estimates.
if {$routed_stage} {
  set summary $build_dir/reports/${stage}_timing.txt
  if {![file exists $summary]} {
    fail "timing summary $summary is missing"
    set setup 0
    set hold 0
  } else {
    set handle [open $summary]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set setup ""
    set hold ""
    foreach line $lines {
      if {![regexp {^(\S+)\s+setup\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)\s+hold\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)$} \
              $line -> scene scene_setup setup_tns scene_hold hold_tns]} {
        fail "unread line in $summary: $line"
        continue
      }
      if {$setup eq "" || $scene_setup < $setup} {
        set setup $scene_setup
      }
      if {$hold eq "" || $scene_hold < $hold} {
        set hold $scene_hold
      }
    }
    if {[llength $lines] != 9 || $setup eq ""} {
      fail "$summary holds [llength $lines] scenes, 9 expected"
      set setup 0
      set hold 0
    }
  }
} else {
  set ::clock_tree_built [expr {$stage ni {floorplan scan place}}]
  read_sdc $constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0 && ![pending_lists "$config:slack"]} {
  fail [format "setup slack %.1f ps, not listed in %s" $setup $pending_file]
}
if {$hold < 0 && ![pending_lists "$config:slack"]} {
  fail [format "hold slack %.1f ps, not listed in %s" $hold $pending_file]
}

if {[llength $failures] > 0} {
  puts "flow gate: [llength $failures] failures on $stage of $config"
  exit 1
}
puts "flow gate: $stage of $config passed"
