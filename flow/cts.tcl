source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $out/placed.odb
set ::env(NTRX_MODE) flow
read_sdc flow/ntrx.sdc
source $rc_script

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/stage_report.tcl

# CLOCK WIRES
# The platform's clock wire (51 ohm/um) is far above the M5 that the tree's trunks take.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The SRAM clock buffers are fixed sinks of the tree, so each macro is balanced through
# its own buffer with the flops. The skew limit keeps the port registers inside the
# sign-off window (30 ps about the mean), and the slew aim leaves room under the 60 ps
# limit at clock pins.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 25.0 -max_slew 45.0 -apply_ndr root_only
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays take the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]

# LEGALIZATION
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect

# TREE FIGURES
stage_report cts
report_clock_skew -setup > $out/cts_skew.rpt
report_clock_skew -hold >> $out/cts_skew.rpt
source flow/clock_report.tcl
clock_report $out/cts_clock.rpt

# SAVE
write_db $out/cts.odb
write_def $out/cts.def
