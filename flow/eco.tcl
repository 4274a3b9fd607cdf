source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $out/routed.odb
set ::env(NTRX_MODE) flow
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

set_thread_count $::env(NTRX_THREADS)
set_dont_use $dont_use_cells
tool_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/stage_report.tcl

# VIOLATIONS LEFT AFTER ROUTING
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "eco start: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slew_violations $capacitance_violations]

set block [ord::get_db_block]
if {$setup < 0 || $hold < $hold_margin || $slew_violations > 0 || $capacitance_violations > 0} {
  # CELLS AND PINS BEFORE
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
  # Only sizing and buffering, so that no other cell moves and no pin is swapped.
  global_route -start_incremental
  repair_design
  repair_timing -setup -sequence {size buffer} -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -sequence {size buffer} {*}$hold_repair_options

  # LEGALIZE THE CHANGED CELLS
  # Cells with their old master are locked, so that only new and resized ones move.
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
  # A net is routed again where its pins changed or one of its cells moved or was resized.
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
  puts "eco: [llength $changed_cells] cells changed, [dict size $touched] nets routed again"

  # ROUTE THE CHANGES
  global_route -end_incremental
  file delete $out/eco_drc.rpt
  detailed_route -output_drc $out/eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
  global_connect
  set violations 0
  if {[file exists $out/eco_drc.rpt]} {
    set drc [open $out/eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
  }
  if {$violations > 0} {
    write_db $out/eco_failed.odb
    error "eco: $violations router violations left, see $out/eco_drc.rpt"
  }
} else {
  puts "eco: nothing to fix"
}

# SAVE
write_db $out/eco.odb
write_def $out/eco.def

# TIMING ON EXTRACTED WIRES
extract_parasitics
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
stage_report eco
