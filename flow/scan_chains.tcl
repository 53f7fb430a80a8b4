# CHAIN DESCRIPTION
# Written for test hand-off and read by the scan check. Each flop inverts
# between SI and QN, so flop p of a chain of n holds the scan_in bit
# inverted when p is odd and shows its own bit at scan_out inverted when
# n - p is odd. The port buffers and repair added later keep the polarity.
proc write_scan_description {path chains} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# chain INDEX clock CLOCK length FLOPS inverted SCAN_IN_TO_SCAN_OUT"
  puts $channel "# flop INDEX POSITION INVERTED_FROM_SCAN_IN INVERTED_AT_SCAN_OUT INSTANCE"
  set index 0
  foreach flops $chains {
    set clock [expr {$index < 14 ? "clk_core" : "clk_reg"}]
    set length [llength $flops]
    puts $channel "chain $index clock $clock length $length inverted [expr {$length % 2}]"
    set position 0
    foreach flop $flops {
      puts $channel "flop $index $position [expr {$position % 2}] [expr {($length - $position) % 2}]\
        [string map {\\ ""} [$flop getName]]"
      incr position
    }
    incr index
  }
  close $channel
}

proc read_scan_description {path} {
  set block [ord::get_db_block]
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
  set chains {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "flop"} continue
    lassign $line - index position - - name
    if {![dict exists $by_name $name]} {
      error "scan flop $name of chain $index is not in the layout"
    }
    dict lappend chains $index [dict get $by_name $name]
  }
  close $channel
  return [dict values $chains]
}

# CHAIN ENDS
# The first and last flop of a chain are port registers in every mode,
# since scan_in and scan_out reach them, so their clocks count in the
# port skew. Stitching picks them by location before the tree exists.
# On extracted wires, an end whose clock arrives outside the band around
# its domain's mean changes place with the nearest flop along the chain
# that lies inside it. Only SI pins and the scan output's first load move
# between nets, so every cell stays where it is.
proc clock_arrival {flop} {
  get_property [get_pins [string map {\\ ""} [$flop getName]]/CLK] arrival_max_rise
}

# Repair puts buffers and pairs of inverters on a chain, each a cell of
# one input and one output.
proc repeater_output {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}
}

# The scan output's own path: the port and the repeaters behind it that
# drive nothing else, back to the first net that carries other loads too.
# Returned are the first term of that path, the net it hangs on, and
# whether that net inverts the last flop's QN.
proc scan_out_path {flop index} {
  set block [ord::get_db_block]
  set term [$block findBTerm "scan_out\[$index\]"]
  set net [$term getNet]
  while {[$net getITermCount] + [$net getBTermCount] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_output [$driver getInst]] eq ""} break
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set term $input
    set net [$input getNet]
  }

  # Polarity of that net, from the last flop's QN through repeaters
  set pending [list [list [[$flop findITerm QN] getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    if {$current eq $net} {
      return [list $term $net $inverted]
    }
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [repeater_output [$iterm getInst]]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set step [string match INV* [[[$iterm getInst] getMaster] getName]]
      lappend pending [list [$output getNet] [expr {$inverted ^ $step}]]
    }
  }
  error "chain $index: no path from [$flop getName] to scan_out\[$index\]"
}

proc move_term {term net} {
  $term disconnect
  $term connect $net
}

# The net that leaves a chain position: an SI pin's net feeds that flop,
# and the position after the last flop is fed by the last flop's QN net.
proc chain_input_nets {flops} {
  set nets [lmap flop $flops { [$flop findITerm SI] getNet }]
  lappend nets [[[lindex $flops end] findITerm QN] getNet]
  return $nets
}

# A link whose flop has moved away drives nothing: its repeaters go, back
# to the net that still has other loads.
proc remove_dead_link {net keep} {
  while {$net ne $keep && [$net getBTermCount] == 0 && [llength [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [repeater_output [$driver getInst]] eq ""} {
      error "a dead scan link on [$net getName] ends at a cell that is no repeater"
    }
    set inst [$driver getInst]
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set previous [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $previous
  }
}

proc move_chain_ends {chains band} {
  set moved {}
  set rewired {}
  set all_arrivals [lmap flops $chains { lmap flop $flops { clock_arrival $flop } }]
  foreach domain {core reg} span {{0 13} {14 15}} {
    set sum 0.0
    set count 0
    foreach arrivals [lrange $all_arrivals {*}$span] {
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
      incr count [llength $arrivals]
    }
    set means($domain) [expr {$sum / $count}]
  }
  set index 0
  set result {}
  foreach flops $chains arrivals $all_arrivals {
    set mean $means([expr {$index < 14 ? "core" : "reg"}])
    set count [llength $flops]

    # The first flop
    set offset [expr {[lindex $arrivals 0] - $mean}]
    if {abs($offset) > $band} {
      for {set k 1} {$k < $count - 1} {incr k} {
        if {abs([lindex $arrivals $k] - $mean) <= $band} break
      }
      if {$k == $count - 1} {
        error "chain $index: no flop arrives within $band ps of the mean"
      }
      set nets [chain_input_nets $flops]
      set first [lindex $flops 0]
      set chosen [lindex $flops $k]
      set next [lindex $flops [expr {$k + 1}]]
      move_term [$chosen findITerm SI] [lindex $nets 0]
      move_term [$first findITerm SI] [lindex $nets [expr {$k + 1}]]
      move_term [$next findITerm SI] [lindex $nets $k]
      lappend rewired {*}[lmap position [list 0 $k [expr {$k + 1}]] { [lindex $nets $position] getName }]
      lappend moved [format "chain %d head %s (%+.1f ps) for %s (%+.1f ps), position %d" $index \
        [$chosen getName] [expr {[lindex $arrivals $k] - $mean}] [$first getName] $offset $k]
      set flops [concat [list $chosen] [lreplace $flops $k $k]]
      set arrivals [concat [list [lindex $arrivals $k]] [lreplace $arrivals $k $k]]
    }

    # The last flop, which must not be a synchronizer's first stage
    set offset [expr {[lindex $arrivals end] - $mean}]
    if {abs($offset) > $band} {
      for {set k [expr {$count - 2}]} {$k > 0} {incr k -1} {
        if {abs([lindex $arrivals $k] - $mean) <= $band && ![string match *meta_q* [[lindex $flops $k] getName]]} break
      }
      if {$k == 0} {
        error "chain $index: no flop arrives within $band ps of the mean"
      }
      set nets [chain_input_nets $flops]
      set last [lindex $flops end]
      set chosen [lindex $flops $k]
      set next [lindex $flops [expr {$k + 1}]]
      lassign [scan_out_path $last $index] out_term out_net inverted
      move_term [$next findITerm SI] [lindex $nets $k]
      move_term [$chosen findITerm SI] [lindex $nets end]
      lappend rewired [[lindex $nets $k] getName] [[lindex $nets end] getName]

      # The scan output's own path is timed in every mode, so it takes the
      # new last flop's QN net itself, not the SI link behind its hold
      # cells, which is removed. Where the shared net inverted the old
      # end, an inverter of its own keeps the polarity that the path saw.
      set block [ord::get_db_block]
      set source [[$chosen findITerm QN] getNet]
      remove_dead_link [lindex $nets [expr {$k + 1}]] $source
      if {$inverted} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_end_inverter] scan_end_inverter_$index]
        set inverted_net [odb::dbNet_create $block scan_end_inverted_$index]
        [$inverter findITerm A] connect $source
        [$inverter findITerm Y] connect $inverted_net
        lassign [$chosen getLocation] chosen_x chosen_y
        lassign [list $chosen_x $chosen_y] out_x out_y
        if {![string match *dbBTerm* $out_term]} {
          lassign [[$out_term getInst] getLocation] out_x out_y
        }
        $inverter setLocation [expr {($chosen_x + $out_x) / 2}] [expr {($chosen_y + $out_y) / 2}]
        $inverter setPlacementStatus PLACED
        lappend rewired [$inverted_net getName]
        set source $inverted_net
      }
      move_term $out_term $source
      lappend rewired [[[$chosen findITerm QN] getNet] getName]
      lappend moved [format "chain %d tail %s (%+.1f ps) for %s (%+.1f ps), position %d" $index \
        [$chosen getName] [expr {[lindex $arrivals $k] - $mean}] [$last getName] $offset $k]
      set flops [concat [lreplace $flops $k $k] [list $chosen]]
    }
    lappend result $flops
    incr index
  }
  foreach line $moved {
    puts "SCAN $line"
  }
  puts "SCAN moved [llength $moved] chain ends"
  return [list $result [lsort -unique $rewired]]
}
