lassign $argv log name
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

# FIGURE OF A PASSING RUN
set passed 0
set value ""
foreach line $lines {
  if {[string match "BENCH FAIL*" $line]} {
    puts stderr "$log: $line"
    exit 1
  }
  if {$line eq "BENCH PASS"} {
    set passed 1
  }
  if {[regexp "^FIGURE $name (\[-0-9.eE+\]+)\$" $line -> number]} {
    set value $number
  }
}
if {!$passed} {
  puts stderr "$log: no BENCH PASS"
  exit 1
}
if {$value eq ""} {
  puts stderr "$log: no FIGURE $name"
  exit 1
}
puts $value
