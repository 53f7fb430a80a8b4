source flow/settings.tcl
source scripts/checks/trace.tcl

set netlist $::env(CHECK_NETLIST)
set report $::env(CHECK_REPORT)
set limit 35.0
set block [read_checked_netlist $netlist]

# COUNT BY THRESHOLD
# Taps, fillers and decaps hold no logic and are left out of the share.
set counts {R 0 L 0 SL 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_macro $inst]} {
    incr macros
  } elseif {[is_physical $inst]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown "[plain_name $inst] ($master)"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "no standard cells in $netlist"
}

# REPORT
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set channel [open $report w]
puts $channel "netlist $netlist"
dict for {vt count} $counts {
  puts $channel [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $channel [format "standard cells %d, macros %d, taps and fillers %d" $cells $macros $physical]
puts $channel [format "SLVT share %.2f%%, limit %.1f%%" $share $limit]
close $channel
puts [format "SLVT %d of %d standard cells, %.2f%% (limit %.1f%%)" [dict get $counts SL] $cells $share $limit]

if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no known threshold, such as [lrange $unknown 0 4]"
  exit 1
}
if {$share > $limit} {
  puts "FAIL: SLVT share over the limit"
  exit 1
}
puts "PASS"
