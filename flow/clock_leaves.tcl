source flow/settings.tcl
read_libraries TT
read_db $build_dir/route.odb
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_mode func

# CLOCK LEAVES AT THE TYPICAL CORNER
# Sign-off limits the slew at the registers' clock pins at the typical
# corner. Below an inferred gate the slew is mostly the gate's own, which
# is about 0.78 of the slow corner's, and the ECO judges gates at SS. Below
# a buffer of the tree it is mostly wire, which the corners share, and the
# typical slew reached 0.84 to 0.93 of the slow one on the routed layouts.
# The tree's buffers that drive registers are therefore judged here, at the
# typical corner on the routed wires, and the ECO splits those listed.
set eco_leaf_slew 57                  ;# ps at TT, below sign-off's 60 for the ECO's routing
set block [ord::get_db_block]
set listed 0
set channel [open $build_dir/reports/clock_leaves_TT.txt w]
puts $channel "# clock buffers whose registers' clock pins exceed $eco_leaf_slew ps at TT on route.spef (flow/clock_leaves.tcl)"
foreach buffer [$block getInsts] {
  if {![string match BUF* [[$buffer getMaster] getName]] || ![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $eco_leaf_slew} {
    puts $channel [format "%s %.1f" [$buffer getName] $worst]
    puts [format "CLOCK LEAF %s %.1f ps at TT" [$buffer getName] $worst]
    incr listed
  }
}
close $channel
puts "CLOCK LEAVES $listed over $eco_leaf_slew ps at TT"
