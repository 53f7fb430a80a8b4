# CELL CLASSES
proc is_flop {inst} {
  regexp {^(ASYNC_DFF|DFF|SDF)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc is_physical {inst} {
  set master [$inst getMaster]
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# A cell with one signal input and one signal output passes a chain or a
# clock unchanged, or inverted when it is an inverter.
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
  if {$inputs == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return ""
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_signal {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

# The kit's clock inverters (CKINVDC) invert as well, although their names
# do not begin with INV. A one-input cell of any other family stops the
# trace, so that an unknown cell is never counted as a buffer.
proc repeater_inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  error "[plain_name $inst] ($master) has one input and one output but is neither a buffer nor an inverter"
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# SCAN PATHS
# Sinks of a net behind any buffers and inverters, each as
# {pin|port object inversions}.
proc sinks_through_repeaters {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend found {*}[sinks_through_repeaters [$output getNet] [expr {$inversions ^ [repeater_inversion $inst]}]]
    } else {
      lappend found [list pin $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# CLOCK PATHS
# The path from a clock pin's net back to its port, as a list: the port name
# and then every clock gate on the way, nearest the root first. A driver that
# is neither a port, a repeater nor a clock gate is an error, so that no
# unknown cell on a clock path is taken for a wire.
proc clock_path {net} {
  global clock_path_memo
  set key [$net getId]
  if {[info exists clock_path_memo($key)]} {
    return $clock_path_memo($key)
  }
  set path ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set path [list [$bterm getName]]
    }
  }
  if {$path eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [plain_name $net] has no driver"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set input [$inst findITerm CLK]
      set path [concat [clock_path [$input getNet]] [list $inst]]
    } elseif {[repeater_output $inst] ne ""} {
      set path [clock_path [[repeater_input $inst] getNet]]
    } else {
      error "clock net [plain_name $net] is driven by [plain_name $inst] ([[$inst getMaster] getName])"
    }
  }
  set clock_path_memo($key) $path
  return $path
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no clock pin"
}

# A gate whose enable is tied to a constant gates nothing.
proc gate_is_tied {gate} {
  set net [[$gate findITerm ENA] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# NETLIST
proc read_checked_netlist {path} {
  if {![file exists $path]} {
    error "netlist $path does not exist"
  }
  read_views
  read_verilog $path
  link_design dbf
  return [ord::get_db_block]
}

proc read_checked_database {path} {
  if {![file exists $path]} {
    error "database $path does not exist"
  }
  read_db $path
  return [ord::get_db_block]
}

# PARASITICS
# A SPEF of the final layout is read where one is given. A routed database
# is extracted with the kit's rules, and anything earlier gets placement
# estimates, which the caller must report as such.
proc is_routed {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc read_parasitics {block spef scratch_spef} {
  if {$spef ne ""} {
    read_spef $spef
    return "extracted, from $spef"
  }
  if {[is_routed $block]} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $scratch_spef
    read_spef $scratch_spef
    file delete $scratch_spef
    return "extracted from the routed database"
  }
  source $::platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics are placement estimates, the database is not routed"
  return "placement estimates"
}
