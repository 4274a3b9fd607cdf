source flow/settings.tcl
set out $::env(NTRX_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then M5, M6 and M7 straps for the cells, then a power-only mesh on
# M8 and M9 that the bumps feed. The M9 straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# The grant register files draw twice the power of any other macro (two clock pins, four
# accesses a grant) on an eighth of the area, so their M7 straps are doubled, a quarter
# pitch from the others. Half a pitch would put them on the other rail's straps, where the
# grid builder drops them.
set grant_left 1e9
set grant_right -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set grant_left [expr {min($grant_left, double([$box xMin]) / $dbu)}]
  set grant_right [expr {max($grant_right, double([$box xMax]) / $dbu)}]
}
if {$grant_right < $grant_left} {
  error "pdn: no grant register file is placed"
}
set grant_reach 15.0
set grant_offset [expr {floor(($grant_left - $grant_reach - $core_x - 5.4) / 10.8) * 10.8 + 5.4}]
set grant_straps [expr {2 * int(ceil(($grant_right + $grant_reach - $core_x - $grant_offset) / 10.8))}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset $grant_offset \
  -number_of_straps $grant_straps

# VDD and VSS straps alternate every 5 um, a quarter pitch either side of each bump's centre,
# so every 16 um pad spans two straps of each rail. They are 2 um wide, the most that M8
# allows, because the drop under the grant register files needs the mesh at its widest.
set die [$block getDieArea]
set die_center_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set die_center_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set mesh_pitch 10.0
set m9_offset [expr {fmod($die_center_x + $bump_pitch / 2 - $mesh_pitch / 4 - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod($die_center_y + $bump_pitch / 2 - $mesh_pitch / 4 - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias of the default pitch put V6 and V8 cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across the whole macro, picked up by M5 and M6 straps
# over each macro. M6 is the only signal layer that runs east to west over a macro, so these
# straps stay at the core's pitch.
define_pdn_grid -name macros -macro -default \
  -voltage_domains Core -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $out/pdn_failed_vias.rpt

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/pdn_$net.rpt
}

write_db $out/pdn.odb
write_def $out/pdn.def
