# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(DBF_BUILD)
set netlist $build_dir/synth/dbf.v
set constraints constraints/func.sdc

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}
set sram_lefs [lmap master $sram_masters { string cat $platform/lef/$master.lef }]
set sram_libs [lmap master $sram_masters { string cat $platform/lib/NLDM/$master.lib }]

# The same Liberty files as sign-off reads. The FF corner has two SIMPLE RVT
# files of equal content (the 211120 one carries the 250407 library name),
# so a pattern must never pick both.
set cell_lib_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $::cell_lib_dates {
      lappend libs [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
    }
  }
  return $libs
}

# The slow corner times setup and placement. The fast corner joins at the
# clock tree for hold. The fakerams have one typical view for both.
proc read_libraries {{corners {SS}}} {
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner] $::sram_libs] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs $corners] $::sram_libs] {
      read_liberty $lib
    }
  }
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::sram_lefs] {
    read_lef $lef
  }
}

# MODES
# A case analysis of an earlier mode stays until it is lifted, and shift
# sets none on the BIST select, so the select is freed before each read.
proc bist_select_pins {} {
  get_pins -quiet u_bist.bist_select_q*/Q*
}

proc read_mode {mode} {
  set select [bist_select_pins]
  if {[llength $select]} {
    unset_case_analysis $select
  }
  read_sdc constraints/$mode.sdc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set ::constraints constraints/$mode.sdc
}

# Every mode's constants lifted, giving back the mode to read again
proc lift_cases {} {
  set mode [file rootname [file tail $::constraints]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set select [bist_select_pins]
  if {[llength $select]} {
    unset_case_analysis $select
  }
  return $mode
}

# Nets that a mode holds constant are left out of repair_design, yet
# sign-off judges their slew in every mode. The BIST select fans out to
# every SRAM wrapper, so its tree is repaired with the constants lifted.
proc repair_electrical {} {
  set mode [lift_cases]
  repair_design -case_ports
  read_mode $mode
}

# EXTRACTION
# The kit's technology LEF has no via resistance, so the cuts get the
# values that setRC.tcl gives the estimates, as in sign-off's extraction.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_wires {spef} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}

proc source_hook {stage} {
  if {[info exists ::env(DBF_LAYOUT_HOOKS)] && [file exists $::env(DBF_LAYOUT_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(DBF_LAYOUT_HOOKS)/$stage.tcl]
  }
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

# FLOORPLAN
set start_utilization 0.66
set aspect_ratio 1.6                  ;# width over height

# Each configuration has its own outline, frozen at its RTL freeze, and its
# own macro arrangement (doc/floorplan.rst).
set config [expr {[info exists ::env(DBF_CONFIG)] ? $::env(DBF_CONFIG) : "dbf"}]
switch $config {
  dbf - dbf_eco1 - dbf_eco2 {
    set frozen_core_width 410.40      ;# RTL freeze at e6082c2
    set frozen_core_height 257.04
    set macro_arrangement back_to_back
    set gate_copy_reach 120           ;# um, a register this far from its inferred gate may get a copy
    set spare_cells 1
  }
  dbf_r2 - dbf_eco2_r2 {
    set frozen_core_width 402.624     ;# RTL of 494d982, run r2_floorplan
    set frozen_core_height 252.72
    set macro_arrangement face_to_face
    set gate_copy_reach 120           ;# um, a register this far from its inferred gate may get a copy
    set spare_cells 0                 ;# off: a revision places the cells that it needs
  }
  default {
    error "no floorplan settings for configuration '$config'"
  }
}
set core_margin 2.16                  ;# die edge to core, 8 rows and 45 M4 tracks
set row_height 0.27
set site_width 0.054
set macro_halo_x 2.0                  ;# pin edges face the channels
set macro_halo_y 1.08
set channel_density 40                ;# percent, interface registers and hold buffers only
set min_channel 6.0                   ;# two halos and 2 um of rows for hold buffers
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# POWER GRID
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4                 ;# 2.7 left 24,000 global routing overflows, 5.4 13,600

# LAYERS AND PINS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# PLACEMENT
set place_density 0.60                ;# 0.70 left 39,000 global routing overflows, 0.60 24,000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASR*}
set sram_read_reach 120               ;# um, a macro output net with a load farther than this gets a repeater
set sram_read_local 40                ;# um, loads this near the pin stay on it
set sram_read_buffer BUFx4f_ASAP7_75t_SL

# SPARE CELLS
# A group holds the mix below, on every tile of standard-cell rows. The kit
# has no two-input multiplexer, so the AND-OR with an inverter stands in.
# The crossing buffers are LVT, since a change may need to cross the middle
# band within a core cycle.
set spare_tile 25.0                   ;# um, every cell has a group within about 20 um
set spare_group {
  SDFHx1_ASAP7_75t_R   flop  2
  NAND2x1_ASAP7_75t_R  nand2 2
  NOR2x1_ASAP7_75t_R   nor2  2
  INVx2_ASAP7_75t_R    inv   2
  BUFx4f_ASAP7_75t_L   buf   2
  AO21x1_ASAP7_75t_R   ao21  1
  OA21x2_ASAP7_75t_R   oa21  1
  AO22x1_ASAP7_75t_R   mux   1
  XOR2x1_ASAP7_75t_R   xor2  1
}
set spare_bank_size 16
set spare_bank_flop SDFHx1_ASAP7_75t_R
set spare_bank_reach 30.0             ;# um, a bank flop from its anchors' centroid
set spare_bank_anchors {
  clk_core {u_core_sync.* order_request_q* order_pending_q* order_flag_q* core_busy_q* core_in_reset_q* config_request_q*}
  clk_reg {u_csr.*}
}

# CLOCK TREE
# SLVT buffers take about 140 ps off the insertion delay at SS, which every
# path from a register into a root gate's enable pays. They are about 1%
# of the cells.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_pin_buffer BUFx24_ASAP7_75t_SL   ;# a macro clock pin is 25 fF
set clock_gate_slew 60                ;# ps at SS at an inferred gate's flops, on the placement estimates
set clock_gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set sram_clock_lead 50                ;# ps at FF, macro clock pin ahead of its interface registers' mean
set sram_lead_tolerance 4             ;# ps, a tap this close to the lead is taken
set sram_gate_margin 25               ;# ps of a root gate's enable slack kept when it is copied
set sram_buffer_delay 12              ;# ps at FF, a chain buffer into its next segment
set sram_chain_segment 60             ;# um of wire at most between chain buffers
set m5_resistance 0.0193              ;# kohm/um, as setRC.tcl
set m5_capacitance 0.172              ;# fF/um
set clock_sink_slew 80                ;# ps at SS, near 60 ps at the typical corner
set gate_copy_slack 80                ;# ps of setup at placement, below which a far register gets its gate's copy
set clock_tree_options {}             ;# the tree builder's own options, from a hook
set hold_margin 10                    ;# ps, for the extraction still to come
set eco_hold_margin 5                 ;# ps, on extracted wires
set eco_setup_margin 5                ;# ps, setup kept by the threshold swap
set eco_swap_hold_guard 10            ;# ps, hold slack that a swapped cell must keep
set eco_clock_pin_slew 72             ;# ps at SS on extracted wires, about 56 ps at the typical corner

# ROUTING
set route_adjustment_low 0.35
set route_adjustment_high 0.15
# Each threshold's implant needs fillers of its own.
set fill_cells [concat {*}[lmap vt {R L SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat ${cell}_ASAP7_75t_$vt }
}]]
