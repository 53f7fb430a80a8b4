# Words: netlist, constraints, report folder, thread count, the defines as one
# word, then the sources in compilation order.
lassign $argv netlist constraints reports threads defines
set sources [lrange $argv 5 end]
file mkdir $reports

# LIBRARIES
# The slow corner, RVT first because the first library sets the units (ps)
# and the flops and clock buffers take its threshold.
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  set tag [string map {VT ""} $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty {*}[lsort -unique $cell_libs]
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# Scan flops are swapped in after the floorplan, so synthesis uses only the
# plain flops that have a scan twin. DFFHQx4 has none. The thinnest cells
# crowd the pins and stay out, as in the stock platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $threads

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
# An inferred gate drives at most 16 flops with no tree behind it, so that
# every gate sees about the same load and adds about the same delay.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 -max_bits 16

# DESIGN
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top dbf {*}$define_options {*}$sources
link_design
set root_gates [get_cells -hierarchical *clock_gate.u_cell]
puts "root clock gates: [llength $root_gates]"
set_dont_touch $root_gates
read_sdc -read_dir /opt/signoff $constraints

# Port budgets count from the mean clock arrival at the registers, not from
# the clock port, so synthesis takes the clocks as ideal. Without this it
# charges the estimated tree depth to every output path.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $reports/stages
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/checks.txt
write_netlist $netlist
