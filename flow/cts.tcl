source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $out/placed.odb
set ::env(NTRX_MODE) flow
read_sdc flow/ntrx.sdc
source $rc_script

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
tool_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/stage_report.tcl
source flow/sram_clock_taps.tcl

# CLOCK WIRES
# The platform's clock wire (51 ohm/um) is far above the M5 that the tree's trunks take.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The SRAM clock buffers leave the clock net while the tree is built, so that the tree
# builder does not gather them on a macro tree of their own.
set sram_buffers [sram_clock_buffers]
foreach buffer $sram_buffers {
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  $buffer setDoNotTouch 1
}

# CLOCK TREE
# The skew limit keeps the port registers inside the sign-off window (50 ps about the mean),
# and the slew aim leaves room under the 60 ps limit at clock pins.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 25.0 -max_slew 45.0 -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM clock buffer is hung on the tree net nearby whose arrival puts the macro's clock
# pin ahead of the registers' mean by the lead. The SRAM inputs need 50 ps of hold, and an
# early clock pays for most of it where hold buffers would otherwise go in.
hang_sram_clocks $sram_buffers $sram_clock_lead $sram_clock_tap_reach
estimate_parasitics -placement

# PORT BUDGETS
# The port delays take the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# TREE FIGURES
stage_report cts
report_clock_skew -setup > $out/cts_skew.rpt
report_clock_skew -hold >> $out/cts_skew.rpt
source flow/clock_report.tcl
clock_report $out/cts_clock.rpt

# SAVE
write_db $out/cts.odb
write_def $out/cts.def
