source flow/settings.tcl
set out $::env(NTRX_OUT)
set mode $::env(NTRX_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/placed.odb

# A query in the constraints that finds nothing stops the run.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0} {
      error "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc flow/ntrx.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ${query}_unchecked $query
}

source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# UNIT OF AN INSTANCE
# The unit is the first two levels of the instance's hierarchy, without the SRAM macro.
proc unit_of {pin_name} {
  set instance [lindex [split $pin_name /] 0]
  set levels [lrange [split [string map {\\. @} $instance] .] 0 end-1]
  if {[llength $levels] == 0} {
    return top
  }
  string map {@ .} [join [lrange $levels 0 1] .]
}

# ENDPOINTS WITHOUT CONSTRAINTS
# A data pin or output with no timed path counts, unless it is held constant by case
# analysis or a tie cell.
set endpoints [concat [all_registers -data_pins] [lmap port [all_outputs] { sta::get_port_pin $port }]]
set unconstrained {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {($slack eq "INF" || $slack > 1e20) && [sta::pin_sim_logic_value $pin] eq "X"} {
    lappend unconstrained [get_full_name $pin]
  }
}

# WORST PATHS
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set report [open $out/timing_$mode.rpt w]
puts $report "mode $mode"
puts $report [format "setup_worst_slack_ps %.1f" $worst]
puts $report [format "setup_tns_ps %.1f" $total]
puts $report "unconstrained_endpoints [llength $unconstrained]"
puts $report ""
puts $report [format "%9s  %-22s  %-22s  %s -> %s" slack_ps start_unit end_unit startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%9.1f  %-22s  %-22s  %s -> %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] $start $end]
}
if {[llength $unconstrained]} {
  puts $report ""
  puts $report "unconstrained:"
  foreach pin [lrange $unconstrained 0 199] {
    puts $report "  $pin"
  }
}
close $report

puts [format "timing %s: worst slack %.1f ps, TNS %.1f ps, %d unconstrained endpoints" $mode $worst $total [llength $unconstrained]]

# Registers behind a clock gate whose test enable is held high get no clock edge from the
# timer, so shift timing has no unconstrained-endpoint check.
if {$mode ne "shift" && [llength $unconstrained]} {
  error "timing $mode: [llength $unconstrained] endpoints have no constraint (see timing_$mode.rpt)"
}
