# SCAN CHAINS
# Chains 0 to 13 take the clk_core flops and chains 14 and 15 the clk_reg
# flops. Each domain is cut into vertical strips of equal flop count, one a
# chain, and a chain runs up the west half of its strip and down the east
# half, so it starts and ends near the south edge where the scan pins are.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach input {CLK A} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc cut_chains {flops count} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [order_strip [lrange $by_x $first $last]]
  }
  return $chains
}

set block [ord::get_db_block]
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch $root {
    clk_core { lappend core_flops $entry }
    clk_reg { lappend reg_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$root'" }
  }
}
set chains [concat [cut_chains $core_flops 14] [cut_chains $reg_flops 2]]

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable when the chain is unloaded.
set stitched 0
set index 0
set stitched_chains {}
foreach chain $chains {
  set flops [lmap entry $chain { lindex $entry 0 }]
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match *meta_q* [[lindex $flops $last] getName]]} {
    incr last -1
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  lappend stitched_chains $flops

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
    incr stitched
  }

  # The port's old driver ties it low; it goes with its net.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [$old_net getITermCount] <= 1 && [$old_net getBTermCount] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
  incr index
}

# Tie cells left without loads go too.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "SCAN stitched $stitched flops into [llength $chains] chains"

source flow/scan_chains.tcl
write_scan_description $build_dir/reports/scan_chains.txt $stitched_chains
