# CLOCKS
if {$dbf_mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 709
  set reg_period 5000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan and test stay off outside shift, and shift holds both on.
if {$dbf_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]    ;# shift mode loads every chain through the scan inputs
  set_case_analysis 1 [get_ports test_mode]  ;# resets come from the ports and clock gates are forced open
} else {
  set_case_analysis 0 [get_ports scan_en]    ;# functional capture and BIST run with scan shifting off
  set_case_analysis 0 [get_ports test_mode]  ;# functional capture and BIST run with test bypasses off
}

# The BIST select is one flop in u_bist whose output reaches every SRAM
# wrapper's port mux without a register. It is static in func and bist.
# ASAP7 flops have only an inverted output, so after mapping the value held
# at QN is the complement of the select.
if {$dbf_mode ne "shift"} {
  set bist_select [get_pins u_bist.bist_select_q*/Q*]
  set bist_select_value [expr {$dbf_mode eq "bist"}]
  if {[string match */QN [get_full_name $bist_select]]} {
    set bist_select_value [expr {!$bist_select_value}]
  }
  set_case_analysis $bist_select_value $bist_select  ;# BIST owns the SRAM ports in bist mode and never in func mode
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams have a typical view only, so they get twice the derate on
# their delays and checks (the input hold of 50 ps is timed as 55 ps).
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# In shift the tester drives every port at the shift period and gets 40%
# of it each way. Otherwise the budgets are the interfaces' own.
if {$dbf_mode eq "shift"} {
  set sample_in 4000
  set record_in 4000
  set core_out 4000
  set csr_budget 4000
} else {
  set sample_in 320
  set record_in 355
  set core_out 284
  set csr_budget 2250
}

# SAMPLE INPUT AND OUTPUT, CLK_CORE
set sample_inputs [get_ports {smp_in_valid smp_in_data[*] smp_in_tag[*] smp_out_ready}]
set sample_outputs [get_ports {smp_in_ready smp_out_valid smp_out_data[*] smp_out_tag[*]}]
set_input_delay {*}$core_clock -max $sample_in $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs
set_output_delay {*}$core_clock -max $core_out $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# MODE-RECORD INPUT, CLK_CORE
set record_inputs [get_ports {mode_in_valid mode_in_data[*]}]
set record_outputs [get_ports mode_in_ready]
set_input_delay {*}$core_clock -max $record_in $record_inputs
set_input_delay {*}$core_clock -min 0 $record_inputs
set_output_delay {*}$core_clock -max $core_out $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs

# REGISTER PORT, CLK_REG
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_clock -max $csr_budget $csr_inputs
set_input_delay {*}$reg_clock -min 0 $csr_inputs
set_output_delay {*}$reg_clock -max $csr_budget $csr_outputs
set_output_delay {*}$reg_clock -min 0 $csr_outputs

# SCAN PORTS
# Chains 0 to 13 shift on clk_core and chains 14 and 15 on clk_reg, with
# 40% of the period each way in every mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set reg_scan_in [get_ports {scan_in[14] scan_in[15]}]
set reg_scan_out [get_ports {scan_out[14] scan_out[15]}]
set core_scan_budget [expr {0.4 * $core_period}]
set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$reg_clock -max $reg_scan_budget $reg_scan_in
set_input_delay {*}$reg_clock -min 0 $reg_scan_in
set_output_delay {*}$reg_clock -max $reg_scan_budget $reg_scan_out
set_output_delay {*}$reg_clock -min 0 $reg_scan_out

# RESETS
# Both reset ports are asynchronous to their clocks and enter their domain
# through a two-flop synchronizer (in test mode also straight to the
# resets), so each port path is bounded by its own clock period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]  ;# asynchronous core reset, bounded to one core period
set_false_path -hold -from [get_ports rst_core_n]                              ;# asynchronous core reset has no hold relation
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]    ;# asynchronous register reset, bounded to one register period
set_false_path -hold -from [get_ports rst_reg_n]                               ;# asynchronous register reset has no hold relation

# CLOCK CROSSINGS
# clk_reg and clk_core are asynchronous. Every crossing ends on a
# synchronizer or on a register that a synchronized request qualifies, so
# each path is bounded to one core period to keep the bits of a word
# together, and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]  ;# configuration, BIST start and register requests into the core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]  ;# status and BIST results into the register domain
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]   ;# asynchronous crossing, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]   ;# asynchronous crossing, no hold relation
