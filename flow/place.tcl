source flow/settings.tcl
set out $::env(NTRX_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/pdn.odb
set ::env(NTRX_MODE) flow
read_sdc flow/ntrx.sdc
source $rc_script

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
tool_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM CLOCK BUFFERS
source flow/sram_clock_buffers.tcl

# GLOBAL PLACEMENT
# The rings' free-slot maps (512 flops) and their first-free searches crowd the junction of
# the channels between the ring macros, where the global route overflowed, so their flops
# take a site of padding on each side.
set_placement_padding -instances [get_cells u_protocol.u_rings.free_map*] -left 1 -right 1
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -max_passes 4
detailed_placement
check_placement -verbose
global_connect

# SAVE
write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells [list $tap_cell] $out/placed.v

# The RTL ties the scan outputs low, so the copy for the equivalence check goes without them.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}
write_verilog -remove_cells [list $tap_cell] $out/placed_functional.v
