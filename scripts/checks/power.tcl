source flow/settings.tcl
source scripts/checks/trace.tcl

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set activity_dir $::env(CHECK_DIR)
set vcd_options $::env(CHECK_VCD_OPTIONS)
set report $::env(CHECK_REPORT)
set figures_report $::env(CHECK_FIGURES)
set scope dbf_power_harness/tb/dut
set limits {quarter 40.0 idle 15.0}
set runs {workload quarter idle}

# CORNERS
# The limits are judged at the typical corner. The slow corner is reported
# for hand-off only, and the fakerams keep their one typical view there.
read_libraries {TT SS}
set corners {tt ss}
set corner_names {tt typical ss SS}
set block [read_checked_database $database]
read_sdc constraints/func.sdc
set parasitics [read_parasitics $block $spef [file rootname $report].spef]

# Ideal clocks understate the slews along the tree, which moves power
# between the tree and the registers, so clocks are propagated wherever
# the wires are extracted.
if {$parasitics eq "placement estimates"} {
  set clocks ideal
} else {
  set_propagated_clock [all_clocks]
  set clocks propagated
}

# CLOCK NETWORK
# The power report's clock group holds every cell whose outputs all lie in
# the clock network. Cells without a Liberty view (fillers, decaps, taps)
# add no power to any group.
set clock_cells {}
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} continue
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} continue
  set in_network 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set in_network 0
      break
    }
  }
  if {$in_network} {
    set master [get_property $inst ref_name]
    set kind [expr {[string match ICG* $master] ? "gates" : [regexp {^(BUF|INV)} $master] ? "repeaters" : "other"}]
    dict incr clock_cells $kind
  }
}
foreach kind {gates repeaters other} {
  if {![dict exists $clock_cells $kind]} {
    dict set clock_cells $kind 0
  }
}

# POWER OF EACH RUN
# The power report gives internal, switching, leakage and total power of
# the sequential, combinational, clock, macro and pad groups. Standard-cell
# power is the total less macros and pads.
set power {}
set groups_by_run {}
set coverage {}
set windows {}
foreach run $runs {
  set vcd $activity_dir/$run.vcd
  if {![file exists $vcd]} {
    error "activity $vcd does not exist"
  }

  # The dump's log gives its window. A dump cut short in its value changes
  # still reads as a shorter one, so its last time step must reach the
  # window's end, which the core clock's edges make certain.
  set channel [open $activity_dir/$run.dump.log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^DUMP \S+ from ([0-9.]+) ns to ([0-9.]+) ns$} $text -> from_ns to_ns]} {
    error "$activity_dir/$run.dump.log gives no window"
  }
  set channel [open $vcd]
  seek $channel [expr {max(0, [file size $vcd] - 65536)}]
  set last_step [lindex [regexp -all -inline -line {^#(\d+)$} [read $channel]] end]
  close $channel
  if {$last_step eq "" || $last_step < 1000.0 * ($to_ns - 1.0)} {
    error "$vcd ends before its window's end at $to_ns ns"
  }
  dict set windows $run [list $from_ns $to_ns]

  read_vcd {*}$vcd_options -scope $scope $vcd

  # A netlist that differs from the simulated one leaves pins without
  # activity, so the run is refused below 95% of pins.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set counts {}
  foreach line [split [string trim $annotation] \n] {
    if {![regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      error "unread line in the activity annotation of $run: '$line'"
    }
    dict set counts $source $count
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts vcd]} {
    error "activity annotation of $run has no vcd or unannotated count"
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set covered [expr {100.0 * [dict get $counts vcd] / $pins}]
  if {$covered < 95.0} {
    error [format "the activity of $run covers %.1f%% of pins" $covered]
  }
  dict set coverage $run $covered

  foreach corner $corners {
    sta::redirect_string_begin
    report_power -corner $corner -digits 5
    set text [sta::redirect_string_end]
    set groups {}
    foreach line [split $text \n] {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
            internal switching leakage total]} {
        if {![string is double -strict $total]} {
          error "unread power of $group in $run at $corner: '$line'"
        }
        dict set groups $group $total
      }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      if {![dict exists $groups $group]} {
        error "the power report of $run at $corner has no $group row"
      }
    }
    dict set groups_by_run $run $corner $groups
  }

  set groups [dict get $groups_by_run $run tt]
  set macros [dict get $groups Macro]
  set cells [expr {[dict get $groups Total] - $macros - [dict get $groups Pad]}]
  dict set power $run [list $cells $macros [dict get $groups Sequential] [dict get $groups Combinational] \
    [dict get $groups Clock]]
  puts [format "%s: standard cells %.3f mW, macros %.3f mW, activity on %.1f%% of pins" $run [expr {1e3 * $cells}] \
    [expr {1e3 * $macros}] $covered]
}

# FIGURES FOR HAND-OFF
set channel [open $figures_report w]
puts $channel "database $database"
puts $channel "parasitics $parasitics"
puts $channel "clocks $clocks"
foreach run $runs {
  puts $channel [format "activity %-8s %s, %s to %s ns, %.1f%% of pins" $run $activity_dir/$run.vcd \
    {*}[dict get $windows $run] [dict get $coverage $run]]
}
puts $channel ""
puts $channel [format "%-8s %-9s %10s %10s %10s %10s" corner run "cells mW" "clock mW" "macro mW*" "total mW"]
set pads 0.0
foreach corner $corners {
  foreach run $runs {
    set groups [dict get $groups_by_run $run $corner]
    set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational]}]
    set pads [expr {max($pads, [dict get $groups Pad])}]
    puts $channel [format "%-8s %-9s %10.2f %10.2f %10.2f %10.2f" [dict get $corner_names $corner] $run \
      [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * [dict get $groups Macro]}] \
      [expr {1e3 * [dict get $groups Total]}]]
  }
}
puts $channel ""
puts $channel "cells: the sequential and combinational groups, registers with the internal power of their clock pins"
puts $channel [format "clock: the clock group, %d clock gates, %d buffers and inverters and %d other cells whose\
  outputs are all clock nets, with the switching power of those nets, wire and clock pins" \
  [dict get $clock_cells gates] [dict get $clock_cells repeaters] [dict get $clock_cells other]]
puts $channel "macro: * estimate, from the typical-only SRAM views at both corners, not scaled to SS"
puts $channel [format "total: cells, clock, macros and pads (largest pad power %.2f mW)" [expr {1e3 * $pads}]]
puts $channel "fillers, decaps and taps have no Liberty view and are not counted"
close $channel

# RATIOS
set full [lindex [dict get $power workload] 0]
if {$full <= 0} {
  error "full-load standard-cell power is $full"
}
set problems {}
set channel [open $report w]
puts $channel "database $database"
puts $channel "parasitics $parasitics"
puts $channel "corner typical"
puts $channel [format "%-9s %10s %10s %10s %10s %10s %9s %7s %9s   %s" run "cells mW" "seq mW" "comb mW" "clock mW" \
  "macro mW" "of full" limit activity "window ns"]
foreach run $runs {
  lassign [dict get $power $run] cells macros sequential combinational clock
  set ratio [expr {100.0 * $cells / $full}]
  set limit [expr {[dict exists $limits $run] ? [dict get $limits $run] : ""}]
  puts $channel [format "%-9s %10.3f %10.3f %10.3f %10.3f %10.3f %8.1f%% %7s %8.1f%%   %s" $run [expr {1e3 * $cells}] \
    [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] [expr {1e3 * $macros}] $ratio \
    [expr {$limit eq "" ? "" : "$limit%"}] [dict get $coverage $run] [join [dict get $windows $run] " to "]]
  if {$limit ne "" && $ratio > $limit} {
    lappend problems [format "%s standard-cell power is %.1f%% of full load, over %.1f%%" $run $ratio $limit]
  }
}
close $channel

if {[llength $problems]} {
  puts "FAIL: [join $problems {; }]"
  exit 1
}
puts "PASS"
