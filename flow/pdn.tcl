# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# UPPER STRAP OFFSETS
# M8 and M9 carry each net every 6.25 um, an eighth of the bump pitch. The
# offsets put each bump's column and row centre midway between a VSS and a
# VDD strap, so every 16 um pad covers three straps of its own net, for VDD
# and VSS pads alike. The bumps are centred on the die as in flow/bumps.tcl.
set bump_pitch 50.0
set upper_pitch 6.25
set upper_width 2.0                    ;# widest M8 strap
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc upper_offset {die_size core_low} {
  set bumps [expr {int(round($die_size / $::bump_pitch))}]
  set first_bump [expr {($die_size - ($bumps - 1) * $::bump_pitch) / 2}]
  set offset [expr {fmod($first_bump - $::upper_pitch / 4 - $core_low, $::upper_pitch)}]
  return [expr {round($offset / 0.004) * 0.004}]
}
set m8_offset [upper_offset [expr {[$die dy] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
set m9_offset [upper_offset [expr {[$die dx] / double($dbu)}] [expr {[$core xMin] / double($dbu)}]]

# CORE GRID
# Rails on M1 and M2, fine straps on M5 and M6 over cells and macros, sparse
# M7, and wide M8 and M9 straps under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $m9_offset

# Default via arrays between the upper layers break cut spacing, so the
# cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 stripes. M5 straps of the core grid run
# across every macro and take them by V4.
define_pdn_grid -name srams -macro -cells $sram_masters -orient {R0 MY} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
