source flow/settings.tcl
source scripts/checks/trace.tcl

set netlist $::env(CHECK_NETLIST)
set out_dir $::env(CHECK_DIR)
set chain_count 16
set block [read_checked_netlist $netlist]
set problems {}

# TRACE
# Each chain is followed from its scan input through SI and QN pins and any
# buffers or inverters between them. Every flop inverts, so the parity counts
# the flops as well as the inverters.
set chained {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set expected [expr {$index < 14 ? "clk_core" : "clk_reg"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] is missing or open"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set parity 0
  set clocks {}
  set first ""
  set last ""
  set ending ""
  while 1 {
    set next {}
    set ports {}
    foreach sink [sinks_through_repeaters $net] {
      lassign $sink kind object inversions
      if {$kind eq "port"} {
        lappend ports [list [$object getName] $inversions]
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next [list [$object getInst] $inversions]
      }
    }
    if {[llength $next] > 1} {
      lappend problems "chain $index forks after $length flops"
      break
    }
    if {[llength $next] == 0} {
      set ending [lsearch -exact -inline -index 0 $ports "scan_out\[$index\]"]
      if {$ending eq ""} {
        set place [expr {$last eq "" ? "its scan input" : [plain_name $last]}]
        lappend problems "chain $index is cut after $length flops, at $place"
      } else {
        set parity [expr {$parity ^ [lindex $ending 1]}]
      }
      break
    }
    lassign [lindex $next 0] flop inversions
    if {[dict exists $chained $flop]} {
      lappend problems "chain $index runs into [plain_name $flop] of chain [dict get $chained $flop]"
      break
    }
    dict set chained $flop $index
    set clock [lindex [clock_path [[$flop findITerm CLK] getNet]] 0]
    dict incr clocks $clock
    if {$first eq ""} {
      set first $flop
    }
    set last $flop
    incr length
    set parity [expr {$parity ^ $inversions ^ 1}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $index is cut at the open output of [plain_name $flop]"
      break
    }
  }
  if {$ending eq ""} continue
  if {$length == 0} {
    lappend problems "chain $index is empty"
    continue
  }
  if {[dict size $clocks] > 1} {
    lappend problems "chain $index mixes clocks: $clocks"
  } elseif {[dict keys $clocks] ne $expected} {
    lappend problems "chain $index is clocked by [dict keys $clocks], not $expected"
  }
  lappend chains [list $index $length $parity [dict keys $clocks] [plain_name $first] [plain_name $last]]
}

# SCAN FLOPS OFF THE CHAINS
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    lappend off_chain [plain_name $inst]
  }
}
if {[llength $off_chain]} {
  lappend problems "[llength $off_chain] scan flops are in no chain, such as [lrange $off_chain 0 2]"
}

# REPORT
file mkdir $out_dir
set channel [open $out_dir/chains.txt w]
puts $channel "netlist $netlist"
puts $channel [format "%-5s %6s %8s %-8s %s" chain length inverted clock "first and last flop"]
foreach chain $chains {
  lassign $chain index length parity clock first last
  puts $channel [format "%-5d %6d %8d %-8s %s ... %s" $index $length $parity $clock $first $last]
}
close $channel
puts "[llength $chains] chains traced, [dict size $chained] flops"

if {[llength $problems]} {
  puts "FAIL, [llength $problems] found:"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  exit 1
}

# HARNESS PARAMETERS
set channel [open $out_dir/dbf_scan_chains_pkg.sv w]
puts $channel "package dbf_scan_chains_pkg;"
puts $channel "  localparam int CHAINS = $chain_count;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 1 }] {, }]};"
puts $channel "  localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 2 }] {, }]};"
puts $channel "endpackage"
close $channel
puts "PASS"
