source flow/settings.tcl
source flow/handoff_libraries.tcl
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set_thread_count $::env(HANDOFF_THREADS)

handoff_read_physical
read_db $::env(HANDOFF_LAYOUT)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Fill, taps, decaps and end caps are the masters without a signal pin.
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
dict for {name count} $used {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
    incr physical_count $count
  }
}

# NETLISTS
write_verilog -remove_cells $physical $handoff/ntrx.v
write_verilog -include_pwr_gnd $handoff/ntrx_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# SUPPLY STRAPS
# The straps on the supply-only layers, in microns, which become the abstract's supply pins.
set microns [expr {double([$block getDefUnits])}]
set stream [open $work/straps.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_only_layers} continue
      puts $stream [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer [expr {[$box xMin] / $microns}] \
        [expr {[$box yMin] / $microns}] [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
    }
  }
}
close $stream

# FIGURES FOR THE SUMMARY
set die [$block getDieArea]
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set stream [open $work/layout.txt w]
puts $stream [format "die_um %.3f %.3f" [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]]
puts $stream "ports [llength [$block getBTerms]]"
puts $stream "signal_ports $signal_ports"
puts $stream "instances [llength [$block getInsts]]"
puts $stream "physical_instances $physical_count"
puts $stream "physical_masters [lsort $physical]"
close $stream
puts [format "handoff layout: %d instances, %d of them physical only (%s), %d ports" \
  [llength [$block getInsts]] $physical_count [join [lsort $physical] {, }] [llength [$block getBTerms]]]
