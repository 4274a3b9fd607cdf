source flow/settings.tcl
set out $::env(NTRX_OUT)

# ENTRY
# Detailed routing starts only from a global route with setup at SS within 50 ps of the
# clock and no congestion. A few edges over their adjusted capacity by a single track are
# taken as no congestion, because the adjustment keeps 25% of M2 to M4 and 5% of M5 to M7
# in reserve, and one track fits in that reserve.
set figures [open $out/global_route_figures.txt]
set global_route [dict create {*}[read $figures]]
close $figures
if {[dict get $global_route overflow] > 10 || [dict get $global_route worst_edge] > 1
    || [dict get $global_route setup_wns_ps] < -50.0} {
  error "route: global route not ready ($global_route), see $out/congestion.rpt"
}

source flow/corners.tcl
read_db $out/global_route.odb
read_guides $out/global_route.guide
set ::env(NTRX_MODE) flow
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
tool_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/stage_report.tcl

# DETAILED ROUTE
file delete $out/route_drc.rpt
detailed_route -output_drc $out/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]

# ANTENNAS
# Bridges only, because the library has no diode cell.
if {[check_antennas -report_file $out/antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
  check_antennas -report_file $out/antenna.rpt
}

# SAVE
# Extraction drops the router's patches, so the database is written first.
write_db $out/routed.odb
write_def $out/routed.def

# ROUTER VIOLATIONS
# The database stays for a look at the violations, but a route with any of them ends here.
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set drc [open $out/route_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc]]
  close $drc
}
puts "route: $violations router violations"
if {$violations > 0} {
  error "route: $violations violations left, see $out/route_drc.rpt"
}

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $out/routed.spef
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef
stage_report route
source flow/clock_report.tcl
clock_report $out/route_clock.rpt
