source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $::env(NTRX_ECO_START)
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
source $::env(NTRX_ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]

# NAMES
# The database keeps the brackets of bus bits escaped.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [odb_name $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|fake|TAPCELL)} [[$inst getMaster] getName]]
}

proc is_clock_tree {inst} {
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# START STATE
# Fill goes first, so that the new cells find free sites, and comes back in the finish step.
set fill_removed [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^FILLER}]]
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
global_route -start_incremental

# OLD CONES
# Each changed sink lets go of its old driver. The gates that then drive nothing go at the
# end, once the new cones hold on to the nets that they share.
set loose_nets {}
foreach connection $eco_connect {
  lassign $connection name pin
  if {$name eq "port"} {
    error "eco: output port $pin changes, which this step does not handle"
  }
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} continue
  set iterm [find_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend loose_nets [$net getName]
    $iterm disconnect
  }
}

# NEW REGISTERS
# A new register takes the leaf net of the nearest register on the same clock, found after
# placement.
set new_nets [dict create]
set register_nets [dict create]
set new_insts {}
set new_registers {}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

foreach register $eco_registers {
  lassign $register name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  lappend new_insts $inst
  lappend new_registers [list $inst [dict get $pins CLK]]
  dict for {pin ref} $pins {
    if {[lindex $ref 0] eq "new_register"} {
      set net [new_net "eco_register_[llength $new_insts]_$pin"]
      [find_iterm $inst $pin] connect $net
      dict set register_nets [lindex $ref 1]/[lindex $ref 2] $net
    }
  }
}

# REFERENCES
set tie_count 0
proc base_net {ref} {
  set kind [lindex $ref 0]
  switch $kind {
    new {
      return [new_net [lindex $ref 1]]
    }
    net {
      set net [$::block findNet [odb_name [lindex $ref 1]]]
      if {$net eq "NULL"} {
        error "eco: no net [lindex $ref 1] in the layout"
      }
      return $net
    }
    instance {
      set iterm [find_iterm [find_inst [lindex $ref 1]] [lindex $ref 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_open_[lindex $ref 1]_[lindex $ref 2]"]
        $iterm connect $net
      }
      return $net
    }
    new_register {
      return [dict get $::register_nets [lindex $ref 1]/[lindex $ref 2]]
    }
    port {
      # Logic reads an input behind its port buffer.
      set bterm [$::block findBTerm [odb_name [lindex $ref 1]]]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [lindex $ref 1]]
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    const {
      incr ::tie_count
      set master [expr {[lindex $ref 1] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::tie_count]
      lappend ::new_insts $inst
      set net [new_net eco_tie_net_$::tie_count]
      [find_iterm $inst [expr {[lindex $ref 1] eq "1" ? "H" : "L"}]] connect $net
      return $net
    }
    default {
      error "eco: unknown reference $ref"
    }
  }
}

# An old net that gains three loads or more feeds them through a buffer of its own, so that
# its old loads keep their timing.
set old_net_uses [dict create]
proc count_use {ref} {
  if {[lindex $ref 0] in {net instance port}} {
    dict incr ::old_net_uses [[base_net $ref] getName]
  }
}
foreach cell $eco_cells {
  dict for {pin ref} [lindex $cell 2] {
    count_use $ref
  }
}
foreach connection $eco_connect {
  count_use [lindex $connection 2]
}

set tap_nets [dict create]
proc ref_net {ref} {
  set net [base_net $ref]
  if {[lindex $ref 0] ni {net instance port}} {
    return $net
  }
  set name [$net getName]
  if {[dict get $::old_net_uses $name] < 3} {
    return $net
  }
  if {![dict exists $::tap_nets $name]} {
    set index [dict size $::tap_nets]
    set inst [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_SL] eco_tap_$index]
    lappend ::new_insts $inst
    [find_iterm $inst A] connect $net
    set tap [new_net eco_tap_net_$index]
    [find_iterm $inst Y] connect $tap
    dict set ::tap_nets $name $tap
  }
  return [dict get $::tap_nets $name]
}

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name ($master)"
  }
  lappend new_insts $inst
  dict for {pin ref} $pins {
    [find_iterm $inst $pin] connect [ref_net $ref]
  }
}
foreach connection $eco_connect {
  lassign $connection name pin ref
  [find_iterm [find_inst $name] $pin] connect [ref_net $ref]
}

# DEAD GATES
# Gates whose outputs no longer reach anything go, back through their inputs. Registers,
# clock gates, macros, taps and the clock tree stay.
set removed_cells {}
set work $loose_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {[is_register $driver] || [is_clock_tree $driver]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        set busy 1
      }
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend work {*}$inputs
}

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean place of the old cells and pins that it meets, found by
# a few rounds over the new cells, and the placer then moves only the new cells.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed_places [dict create]
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set $inst 1
}
set positions [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $new_set $neighbour]} {
          if {![dict exists $positions $neighbour]} continue
          lassign [dict get $positions $neighbour] x y
        } else {
          lassign [inst_center $neighbour] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    error "eco: [$inst getName] meets no placed cell"
  }
  lassign [dict get $positions $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCKS OF THE NEW REGISTERS
# The nearest register on the same source gives its leaf net.
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source unknown
  if {[llength [$net getBTerms]] > 0} {
    set source port
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set source [$driver getName]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set source [clock_source [$input getNet]]
          }
        }
      }
    }
  }
  dict set ::clock_sources $net $source
  return $source
}
set clock_sources [dict create]
foreach entry $new_registers {
  lassign $entry inst clock_ref
  set wanted [lindex $clock_ref 1]
  lassign [inst_center $inst] x y
  set best {}
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$other getMaster] getName]] || [dict exists $new_set $other]} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance && [odb_name [clock_source $clock]] eq [odb_name $wanted]} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no register on clock $wanted near [$inst getName]"
  }
  [find_iterm $inst CLK] connect $best
  puts "eco: [$inst getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
}
global_connect

# LEGALIZE THE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
set touched [dict create]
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
puts [format "eco: %d sinks rewired, %d cells added, %d removed, %d nets routed again, %d fill cells taken out" \
  [llength $eco_connect] [llength $new_insts] [llength $removed_cells] [dict size $touched] $fill_removed]

# CHANGE LIST
set changes [open $out/apply_changes.txt w]
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  puts $changes [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach cell $removed_cells {
  lassign [dict get $cells_before [lindex $cell 0]] master location
  puts $changes [format "removed %s %s %.3f %.3f" [lindex $cell 0] [lindex $cell 1] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
dict for {name net} $touched {
  puts $changes "net $name"
}
close $changes

# ROUTE THE CHANGES
global_route -end_incremental
file delete $out/apply_drc.rpt
detailed_route -output_drc $out/apply_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1]
global_connect
set violations 0
if {[file exists $out/apply_drc.rpt]} {
  set drc [open $out/apply_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc]]
  close $drc
}
if {$violations > 0} {
  write_db $out/apply_failed.odb
  error "eco: $violations router violations left, see $out/apply_drc.rpt"
}

# SAVE
# The flow's repair step reads the routed database and its parasitics under these names.
write_db $out/routed.odb
write_def $out/routed.def
write_verilog -remove_cells [list $tap_cell] $out/routed.v
extract_parasitics
write_spef $out/routed.spef
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef
source flow/stage_report.tcl
stage_report apply
