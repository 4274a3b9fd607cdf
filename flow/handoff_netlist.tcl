source flow/settings.tcl
source flow/handoff_libraries.tcl
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set tag "handoff netlist:"
set_thread_count $::env(HANDOFF_THREADS)

# NETLIST FOR LVS LINKED AGAINST THE KIT
handoff_read_physical
foreach lib [handoff_libraries TT] {
  read_liberty $lib
}
read_verilog $handoff/ntrx_pg.v
link_design ntrx
set block [ord::get_db_block]

set layout [dict create]
set source [open $work/layout.txt]
foreach line [split [read $source] \n] {
  if {[llength $line] >= 2} {
    dict set layout [lindex $line 0] [lrange $line 1 end]
  }
}
close $source

# SUPPLY CONNECTIONS
# Every supply pin of every cell, physical-only ones included, is on VDD or VSS.
set instances 0
set physical 0
set supply_pins 0
set faults {}
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master getName] in [dict get $layout physical_masters]} {
    incr physical
  }
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$term getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "[$inst getName]/[[$term getMTerm] getName] is not on $want"
    }
  }
}
puts "$tag $instances cells, $physical of them physical only, $supply_pins supply pins on VDD or VSS"
if {$instances != [dict get $layout instances] || $physical != [dict get $layout physical_instances]} {
  lappend faults "$instances cells and $physical physical-only, the layout has [dict get $layout instances] and [dict get $layout physical_instances]"
}
foreach fault [lrange $faults 0 9] {
  puts "$tag $fault"
}
if {[llength $faults]} {
  error "$tag [llength $faults] faults in the netlist for LVS"
}
set stream [open $work/readback_netlist.txt w]
puts $stream "cells $instances"
puts $stream "physical $physical"
puts $stream "supply_pins $supply_pins"
close $stream
