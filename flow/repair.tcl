source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $out/cts.odb
set ::env(NTRX_MODE) flow
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
tool_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/stage_report.tcl

# PORT BUFFERS AND DESIGN RULES
# Sign-off wants a buffer between every switching port and its logic, and placement
# leaves some ports without one.
estimate_parasitics -placement
buffer_ports
repair_design

# SETUP AT SS
repair_timing -setup -max_passes 6

# HOLD AT FF
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_repair_options

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
stage_report repair

# SAVE
write_db $out/repaired.odb
write_def $out/repaired.def
