source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $out/repaired.odb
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

# LAYER CAPACITY
# M2 to M4 keep a quarter of their tracks for pin access, as the platform does. M5 to M7
# carry no cell pins and give up less.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05

# GLOBAL ROUTE
# A route with overflow is still saved for the congestion map, and the route stage then
# refuses to start.
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
stage_report global_route

# TIMING AT GLOBAL ROUTE
repair_timing -setup -max_passes 4
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 {*}$hold_repair_options
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
stage_report global_route_repaired

# ANTENNAS
# The technology LEF carries no antenna rules, so this finds nothing on ASAP7. It stays
# in place for a variant platform that has them.
check_antennas

# SAVE
write_db $out/global_route.odb
write_def $out/global_route.def
write_guides $out/global_route.guide

# FIGURES FOR THE ROUTE STAGE
set overflow 0
set worst_edge 0
if {[file exists $out/congestion.rpt]} {
  set congestion [open $out/congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $congestion]] {
    incr overflow $tracks
    set worst_edge [expr {max($worst_edge, $tracks)}]
  }
  close $congestion
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set figures [open $out/global_route_figures.txt w]
puts $figures "overflow $overflow"
puts $figures "worst_edge $worst_edge"
puts $figures "setup_wns_ps $setup"
close $figures
puts [format "global route: overflow %d tracks, setup WNS %.1f ps" $overflow $setup]
