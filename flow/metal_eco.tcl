source flow/settings.tcl
source flow/scan_chains.tcl
set base_dir $::env(DBF_BASE_BUILD)
read_libraries {SS FF}
read_db $base_dir/eco.odb
set ::clock_tree_built 1
read_mode func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook metal_eco_setup

set block [ord::get_db_block]
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Names in the plan are written without escapes, as the netlist has them.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}

proc find_object {kind name} {
  upvar #0 $kind objects
  if {![dict exists $objects $name]} {
    error "the plan names $kind '$name', which the base does not have"
  }
  dict get $objects $name
}

# THE PLAN
# Every pin that the plan moves leaves its old net, whose wires then go
# with the new nets' so that both are routed again.
global_route -start_incremental
set touched {}
set registers {}
set channel [open $::env(DBF_ECO_PLAN)]
set moves 0
while {[gets $channel line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[dict exists $nets $name]} {
        error "the plan's new net $name exists in the base"
      }
      dict set nets $name [odb::dbNet_create $block $name]
    }
    connect - tie {
      lassign $words action instance pin target value
      set iterm [[find_object instances $instance] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$instance has no pin $pin"
      }
      if {$action eq "tie"} {
        set kind [expr {$value ? "tiehi" : "tielo"}]
        set tie [find_object instances ${target}_$kind]
        set output [lindex [lmap term [$tie getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
        if {[$output getNet] eq "NULL"} {
          set tie_net [odb::dbNet_create $block ${target}_${kind}_net]
          $output connect $tie_net
          dict set nets ${target}_${kind}_net $tie_net
        }
        set net [$output getNet]
      } else {
        set net [find_object nets $target]
      }
      set old [$iterm getNet]
      set cell [$iterm getInst]
      set held [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      $cell setDoNotTouch $held
      dict set touched [$net getName] $net
      incr moves
    }
    register {
      lassign $words action instance name
      dict set registers $instance $name
    }
    "" {}
    default {
      error "unread plan line: $line"
    }
  }
}
close $channel
puts "ECO plan: $moves pins connected, [dict size $registers] spare flops used"

# SCAN
# A used spare flop goes into the chain of its domain just ahead of the
# nearest chained flop, taking that flop's scan input net, and drives the
# flop's scan input itself. Its scan enable joins that flop's. A revision
# whose bank hangs on a leaf of a built tree takes the nearest flop on the
# same leaf, since a flop of another leaf can be a gate's insertion delay
# apart and miss scan hold.
proc clock_domain {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set chains [read_scan_description $base_dir/reports/scan_chains_eco.txt]
dict for {instance name} $registers {
  set spare [find_object instances $instance]
  set domain [clock_domain [[$spare findITerm CLK] getNet]]
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  set best_distance 0
  set spare_clock [[$spare findITerm CLK] getNet]
  set same_net [expr {[info exists ::env(DBF_ECO_SCAN_SAME_NET)] && $::env(DBF_ECO_SCAN_SAME_NET)}]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {($index < 14 ? "clk_core" : "clk_reg") ne $domain} continue
    set chain [lindex $chains $index]
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set flop [lindex $chain $position]
      if {[dict exists $registers [string map {\\ ""} [$flop getName]]]} continue
      if {$same_net && [[$flop findITerm CLK] getNet] ne $spare_clock} continue
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $position $flop]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no chain of $domain for $instance"
  }
  lassign $best index position flop
  set scan_in [$flop findITerm SI]
  set link [$scan_in getNet]
  set output [[$spare findITerm QN] getNet]
  foreach {pin net} [list SI $link SE [[$flop findITerm SE] getNet]] {
    set iterm [$spare findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $scan_in disconnect
  $scan_in connect $output
  dict set touched [$link getName] $link
  dict set touched [$output getName] $output
  lset chains $index [linsert [lindex $chains $index] $position $spare]
  puts [format "ECO scan: %s (%s) ahead of %s in chain %d at %.1f um" $instance $name [$flop getName] $index \
    [expr {$best_distance / 1000.0}]]
}
write_scan_description $build_dir/reports/scan_chains_eco.txt $chains

# ROUTING
# Only the touched nets lose their wires. No cell moves, so the router
# reaches the new pins between the standing cells and their fill.
set rerouted 0
dict for {name net} $touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts "ECO nets routed again: $rerouted"
detailed_route -output_drc $build_dir/reports/metal_eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# BASE LAYERS
# Every cell of the base stays with its master, place and orientation.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] ||
      [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "ECO changed cell $name"
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "the metal ECO changed $moved cells of the base"
}

source_hook metal_eco
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

# REPORTS
extract_wires $build_dir/eco.spef
foreach mode {func bist shift} {
  read_mode $mode
  puts "mode $mode"
  report_worst_slack -max
  report_worst_slack -min
}
read_mode func
report_checks -path_delay max -through [get_nets -quiet eco_*] -format full_clock_expanded \
  > $build_dir/reports/metal_eco_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/metal_eco_electrical.txt
