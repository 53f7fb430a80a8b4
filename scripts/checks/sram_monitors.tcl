source flow/settings.tcl
source scripts/checks/trace.tcl

set netlist $::env(CHECK_NETLIST)
set out_dir $::env(CHECK_DIR)
set bench dbf_power_harness.tb
set scope $bench.dut
set block [read_checked_netlist $netlist]

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# CAPTURE REGISTERS
# The read data of a macro is captured by the first registers behind its
# outputs, outside its own wrapper, whose BIST compare registers see every
# word. Only the clocks of those registers are watched.
proc capture_clocks {macro} {
  set wrapper [string range [plain_name $macro] 0 end-[string length u_macro]]
  set clocks {}
  set visited {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        set inside [string equal -length [string length $wrapper] $wrapper [plain_name $inst]]
        if {[[$iterm getMTerm] getName] eq "D" && !$inside} {
          dict set clocks [[[clock_pin $inst] getNet] getName] 1
        }
      } elseif {![is_macro $inst] && ![is_clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $clocks]
}

# MONITORS
set macros [lmap inst [$block getInsts] { if {![is_macro $inst]} continue; set inst }]
if {[llength $macros] != 24} {
  error "[llength $macros] macros in $netlist, expected 24"
}
file mkdir $out_dir
set channel [open $out_dir/dbf_sram_monitors.sv w]
puts $channel "`timescale 1ns/1ps\n"
puts $channel "module dbf_sram_monitors;"
set index 0
foreach macro [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $macros] {
  set name [plain_name $macro]
  set clocks [capture_clocks $macro]
  if {[llength $clocks] == 0} {
    error "the read data of $name reaches no register"
  }
  set pin_path "$scope.[verilog_name $name]"
  set clock_refs [lmap net $clocks { string cat "$scope." [verilog_name [string map {\\ ""} $net]] }]
  puts $channel ""
  puts $channel "  dbf_sram_monitor #("
  puts $channel "    .NAME           (\"$name\"),"
  puts $channel "    .CAPTURE_CLOCKS ([llength $clocks])"
  puts $channel "  ) u_monitor_$index ("
  puts $channel "    .root_clk    ($bench.clk_core),"
  puts $channel "    .rst_n       ($bench.rst_core_n),"
  puts $channel "    .macro_clk   ($pin_path.clk),"
  puts $channel "    .ce          ($pin_path.ce_in),"
  puts $channel "    .we          ($pin_path.we_in),"
  puts $channel "    .capture_clk ({[join $clock_refs {, }]})"
  puts $channel "  );"
  puts "$name: read data captured on [llength $clocks] clock nets"
  incr index
}
puts $channel "\nendmodule"
close $channel
