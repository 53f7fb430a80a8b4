lassign $argv activity_dir report
set runs {workload quarter idle}
set macro_count 24
set problems {}

# COUNTS OF EACH RUN
# The monitors print one line a macro when the run ends, after the
# testbench's verdict.
set counts {}
foreach run $runs {
  set log $activity_dir/$run.log
  if {![file exists $log]} {
    puts "FAIL: $log does not exist"
    exit 1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    lappend problems "the $run run did not pass"
  }
  set found 0
  foreach line [split $text \n] {
    if {![string match "SRAM *" $line]} continue
    if {![regexp {^SRAM (\S+) selected (\d+) write (\d+) read (\d+) dropped (\d+) unknown (\d+)$} $line -> macro \
          selected writes reads dropped unknown]} {
      puts "FAIL: unread line in $log: $line"
      exit 1
    }
    dict set counts $macro $run [list $selected $writes $reads $dropped $unknown]
    incr found
    if {$dropped} {
      lappend problems "$macro in $run: $dropped reads whose data no register took"
    }
    if {$unknown} {
      lappend problems "$macro in $run: $unknown cycles with an unknown select or write enable"
    }
    if {$run eq "idle" && $selected} {
      lappend problems "$macro is selected $selected times in the idle run"
    }
  }
  if {$found != $macro_count} {
    puts "FAIL: $log has counts for $found macros, not $macro_count"
    exit 1
  }
}

# REPORT
set channel [open $report w]
puts $channel [format "%-42s %22s %22s %22s" macro "workload sel/wr/rd" "quarter sel/wr/rd" "idle sel/wr/rd"]
foreach macro [lsort [dict keys $counts]] {
  set cells {}
  foreach run $runs {
    lassign [dict get $counts $macro $run] selected writes reads
    lappend cells "$selected/$writes/$reads"
  }
  puts $channel [format "%-42s %22s %22s %22s" $macro {*}$cells]
}
close $channel

if {[llength $problems]} {
  puts "FAIL, [llength $problems] found:"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  exit 1
}
puts "PASS: $macro_count macros, every select a write or a captured read, none selected while idle"
