source flow/settings.tcl
source flow/handoff_libraries.tcl
set mode $::env(NTRX_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set stem $work/reference_${mode}_$corner
set_thread_count $::env(HANDOFF_THREADS)

# ROUTED NETLIST
# The routed netlist of the hand-off, since the layout's own database names some clock nets
# otherwise than the sign-off's extraction does.
handoff_read_physical
foreach lib [handoff_libraries $corner] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF)/ntrx.v
link_design ntrx

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
handoff_skip_clock_drive
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
handoff_check_annotation $stem.annotation "reference $mode $corner:"

# CONSTRAINTS AS THE TIMER HOLDS THEM
write_sdc -digits 6 $stem.sdc

# REFERENCE ARRIVALS
# Each register that a port delay counts from, with its early and late clock arrival.
set source [open $stem.sdc]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $source]]]
close $source
set stream [open $stem.arrivals w]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  puts $stream [format "%s %s %s" $name [handoff_number [get_property $pin arrival_min_rise]] \
    [handoff_number [get_property $pin arrival_max_rise]]]
}
close $stream

# COMMON PATH CREDIT
# A port delay on a reference register shares the clock tree's root with the registers at
# the port, and the timer credits the pessimism of that common path. Against the clock pin
# there is no common path, so the standalone delays take the credit of each port in number.
handoff_port_slacks $stem.slacks
sta::set_crpr_enabled 0
handoff_port_slacks $stem.slacks_without_credit
sta::set_crpr_enabled 1
puts [format "reference %s %s: %d reference pins, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [llength $references] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
