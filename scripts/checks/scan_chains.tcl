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
  set flops {}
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
        set place [expr {$length == 0 ? "its scan input" : [plain_name [lindex $flops end 0]]}]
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
    set loaded [expr {$parity ^ $inversions}]
    lappend flops [list $flop $loaded]
    incr length
    set parity [expr {$loaded ^ 1}]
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
  lappend chains [list $index $length $parity [dict keys $clocks] $flops]
}

# SCAN FLOPS OFF THE CHAINS
# A flop may stay off the chains only with its data, scan input and scan
# enable driven by tie cells alone, as an unused spare is. Its name does not
# exempt it.
proc tied {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} {
    return 0
  }
  set drivers [lmap other [[$iterm getNet] getITerms] {
    if {![$other isOutputSignal]} continue
    [$other getInst] getMaster
  }]
  expr {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]}
}

set off_chain {}
set tied_off 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $chained $inst]} continue
  if {[tied $inst D] && [tied $inst SI] && [tied $inst SE]} {
    incr tied_off
  } else {
    lappend off_chain [plain_name $inst]
  }
}
puts "$tied_off scan flops off the chains with data, scan input and scan enable tied"
if {[llength $off_chain]} {
  lappend problems "[llength $off_chain] scan flops are in no chain and have a live input, such as [lrange $off_chain 0 2]"
}

# FLOW DESCRIPTION
# The place stage writes the order and polarity of every chain for test
# hand-off. The traced netlist must match it flop for flop.
proc read_description {path} {
  if {![file exists $path]} {
    error "scan chain description $path does not exist"
  }
  set described {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverted ([01])$} $line -> index clock length inverted]} {
      dict set described $index [dict create clock $clock length $length inverted $inverted flops {}]
    } elseif {[regexp {^flop (\d+) (\d+) ([01]) ([01]) (\S+)$} $line -> index position loaded unloaded name]} {
      if {![dict exists $described $index] || $position != [llength [dict get $described $index flops]]} {
        error "$path line $number: flop out of order"
      }
      if {$unloaded != ([dict get $described $index inverted] ^ $loaded)} {
        error "$path line $number: polarity at scan_out disagrees with the chain's"
      }
      dict with described $index {
        lappend flops [list $name $loaded]
      }
    } else {
      error "$path line $number is not understood: $line"
    }
  }
  close $channel
  return $described
}

set description $::env(SCAN_DESCRIPTION)
set described [read_description $description]
if {[dict size $described] != $chain_count} {
  lappend problems "$description describes [dict size $described] chains, not $chain_count"
}
foreach chain $chains {
  lassign $chain index length parity clock flops
  if {![dict exists $described $index]} continue
  set expected [dict get $described $index]
  foreach field {length clock} value [list $length $clock] {
    if {[dict get $expected $field] ne $value} {
      lappend problems "chain $index has $field $value in the netlist and [dict get $expected $field] in the description"
    }
  }
  if {[dict get $expected inverted] != $parity} {
    lappend problems "chain $index inverts $parity in the netlist and [dict get $expected inverted] in the description"
  }
  set position 0
  foreach flop $flops entry [dict get $expected flops] {
    lassign $flop inst loaded
    lassign $entry name described_loaded
    if {$inst eq "" || $name eq "" || [plain_name $inst] ne $name || $loaded != $described_loaded} {
      set traced [expr {$inst eq "" ? "nothing" : "[plain_name $inst] (loaded inverted $loaded)"}]
      lappend problems "chain $index differs from the description at position $position: $traced in the netlist,\
        [expr {$name eq "" ? "nothing" : "$name (loaded inverted $described_loaded)"}] described"
      break
    }
    incr position
  }
}

# REPORT
file mkdir $out_dir
set channel [open $out_dir/chains.txt w]
puts $channel "netlist $netlist"
puts $channel "description $description"
puts $channel [format "%-5s %6s %8s %-8s %s" chain length inverted clock "first and last flop"]
foreach chain $chains {
  lassign $chain index length parity clock flops
  puts $channel [format "%-5d %6d %8d %-8s %s ... %s" $index $length $parity $clock [plain_name [lindex $flops 0 0]] \
    [plain_name [lindex $flops end 0]]]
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
# Bit p of a chain's LOADED word is 1 where flop p holds the inverse of the
# bit that entered at scan_in. The probes read every flop's QN pin.
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set longest [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 1 }]]
set loaded_words {}
foreach chain $chains {
  set bits [lreverse [lmap flop [lindex $chain 4] { lindex $flop 1 }]]
  lappend loaded_words "${longest}'b[string repeat 0 [expr {$longest - [llength $bits]}]][join $bits {}]"
}
set channel [open $out_dir/dbf_scan_chains_pkg.sv w]
puts $channel "package dbf_scan_chains_pkg;"
puts $channel "  localparam int CHAINS = $chain_count;"
puts $channel "  localparam int LONGEST = $longest;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 1 }] {, }]};"
puts $channel "  localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 2 }] {, }]};"
puts $channel "  localparam bit \[LONGEST-1:0\] LOADED \[CHAINS\] = '{\n    [join $loaded_words ",\n    "]};"
puts $channel "endpackage"
close $channel

set channel [open $out_dir/dbf_scan_probes.svh w]
foreach chain $chains {
  lassign $chain index length parity clock flops
  set pins [lmap flop [lreverse $flops] { string cat "dut." [verilog_name [plain_name [lindex $flop 0]]] ".QN" }]
  if {$length < $longest} {
    set pins [linsert $pins 0 "[expr {$longest - $length}]'b0"]
  }
  puts $channel "assign flop_qn\[$index\] = {\n  [join $pins ",\n  "]};"
}
close $channel
puts "PASS"
