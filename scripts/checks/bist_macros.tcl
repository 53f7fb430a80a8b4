source flow/settings.tcl
source scripts/checks/trace.tcl

set netlist $::env(CHECK_NETLIST)
set out_dir $::env(CHECK_DIR)
set block [read_checked_netlist $netlist]

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# FAIL BITS
# The wrappers' place in BIST_FAIL, as in the specification's memory table.
set first_bit {
  u_store.g_work 0
  u_store.g_above_line 6
  u_store.g_left_column 14
  u_bs.g_mode_map 16
  u_bs.g_above_mode 20
}
set words {fakeram7_256x256 256 fakeram7_64x256 64 fakeram_256x128 256}

set macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set name [plain_name $inst]
  if {![regexp {^(u_\w+\.g_\w+)\[(\d+)\]\.u_sram\.u_macro$} $name -> group index] ||
      ![dict exists $first_bit $group]} {
    error "macro $name belongs to no store of the memory table"
  }
  set bit [expr {[dict get $first_bit $group] + $index}]
  if {[dict exists $macros $bit]} {
    error "macros [dict get $macros $bit name] and $name both take BIST_FAIL bit $bit"
  }
  dict set macros $bit [dict create name $name words [dict get $words [[$inst getMaster] getName]]]
}
if {[dict size $macros] != 24} {
  error "[dict size $macros] macros in $netlist, expected 24"
}

# HARNESS PROBES
file mkdir $out_dir
set channel [open $out_dir/dbf_bist_macros.svh w]
set names {}
set sizes {}
for {set bit 0} {$bit < 24} {incr bit} {
  set name [dict get $macros $bit name]
  set path "dut.[verilog_name $name]"
  puts $channel "assign macro_clk\[$bit\] = $path.clk;"
  puts $channel "assign macro_ce\[$bit\] = $path.ce_in;"
  puts $channel "assign macro_we\[$bit\] = $path.we_in;"
  lappend names "\"$name\""
  lappend sizes [dict get $macros $bit words]
}
puts $channel "localparam string MACRO_NAME \[MACROS\] = '{\n  [join $names ",\n  "]};"
puts $channel "localparam int MACRO_WORDS \[MACROS\] = '{[join $sizes {, }]};"
close $channel
puts "24 macros in the order of BIST_FAIL"
