source flow/settings.tcl
source scripts/checks/trace.tcl

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set activity_dir $::env(CHECK_DIR)
set vcd_options $::env(CHECK_VCD_OPTIONS)
set report $::env(CHECK_REPORT)
set scope dbf_power_harness/tb/dut
set limits {quarter 40.0 idle 15.0}

# TYPICAL CORNER
read_libraries TT
set block [read_checked_database $database]
read_sdc constraints/func.sdc
set parasitics [read_parasitics $block $spef [file rootname $report].spef]

# POWER OF EACH RUN
# The power report gives internal, switching, leakage and total power of
# the sequential, combinational, clock, macro and pad groups. Standard-cell
# power is the total less macros and pads.
set power {}
set coverage {}
set windows {}
foreach run {workload quarter idle} {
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

  sta::redirect_string_begin
  report_power -digits 5
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
          internal switching leakage total]} {
      if {![string is double -strict $total]} {
        error "unread power of $group in $run: '$line'"
      }
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "the power report of $run has no $group row"
    }
  }
  set macros [dict get $groups Macro]
  set cells [expr {[dict get $groups Total] - $macros - [dict get $groups Pad]}]
  dict set power $run [list $cells $macros [dict get $groups Sequential] [dict get $groups Combinational] \
    [dict get $groups Clock]]
  puts [format "%s: standard cells %.3f mW, macros %.3f mW, activity on %.1f%% of pins" $run [expr {1e3 * $cells}] \
    [expr {1e3 * $macros}] $covered]
}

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
foreach run {workload quarter idle} {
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
