source flow/settings.tcl
source eco/settings.tcl
set out $::env(NTRX_OUT)
set from $::env(NTRX_ECO_FROM)
set to $::env(NTRX_ECO_TO)

source flow/corners.tcl
read_db $out/$from.odb
set ::env(NTRX_MODE) flow
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_spef -corner slow $out/$from.spef
read_spef -corner fast $out/$from.spef

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
tool_settings
eco_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/stage_report.tcl

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s start: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" $to \
  $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# CELLS AND PINS BEFORE
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# REPAIR
# The copied cones come with the sizes that synthesis gave them, for loads and wires it
# guessed, and their first round of repair sees no wires on the new nets. A second round
# on the routed and extracted result finishes the work. The setup margin covers the gap to
# the sign-off timer.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -sequence {size buffer} {*}$hold_repair_options

# LEGALIZE THE CHANGED CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_cells $inst
  }
}
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changes [open $out/${to}_changes.txt w]
foreach inst $changed_cells {
  puts $changes "changed [$inst getName] [[$inst getMaster] getName]"
}
dict for {name net} $touched {
  puts $changes "net $name"
}
close $changes
puts "$to: [llength $changed_cells] cells changed, [dict size $touched] nets routed again"

# ROUTE THE CHANGES
global_route -end_incremental
file delete $out/${to}_drc.rpt
detailed_route -output_drc $out/${to}_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
global_connect
set violations 0
if {[file exists $out/${to}_drc.rpt]} {
  set drc [open $out/${to}_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc]]
  close $drc
}
if {$violations > 0} {
  write_db $out/${to}_failed.odb
  error "$to: $violations router violations left, see $out/${to}_drc.rpt"
}

# SAVE
write_db $out/$to.odb
write_def $out/$to.def
extract_parasitics
write_spef $out/$to.spef
read_spef -corner slow $out/$to.spef
read_spef -corner fast $out/$to.spef
stage_report $to
