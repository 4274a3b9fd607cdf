source flow/settings.tcl
source flow/handoff_libraries.tcl
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set mode $::env(NTRX_MODE)
set corner $::env(HANDOFF_CORNER)
set tag "handoff model $mode $corner:"
set_thread_count $::env(HANDOFF_THREADS)

# NETLIST LINKED AGAINST THE KIT
handoff_read_physical
foreach lib [handoff_libraries $corner] {
  read_liberty $lib
}
read_verilog $handoff/ntrx.v
link_design ntrx
set layout [dict create]
set source [open $work/layout.txt]
foreach line [split [read $source] \n] {
  if {[llength $line] >= 2} {
    dict set layout [lindex $line 0] [lrange $line 1 end]
  }
}
close $source
set cells [llength [get_cells *]]
set expected [expr {[dict get $layout instances] - [dict get $layout physical_instances]}]
if {$cells != $expected} {
  error "$tag the netlist has $cells cells, the layout $expected besides its physical-only cells"
}

# STANDALONE CONSTRAINTS AND PARASITICS
set ::env(NTRX_CORNER) $corner
read_sdc $handoff/sdc/ntrx_$mode.sdc
read_spef $handoff/spef/ntrx_$corner.spef.gz
handoff_check_annotation $work/annotation_${mode}_$corner.rpt $tag

# SAME PORT CONSTRAINTS AS SIGNED OFF
# Every port's worst setup and hold slack under the standalone file must equal those under
# the sign-off constraints on the routed layout, to the third decimal of the written delays.
handoff_port_slacks $work/model_${mode}_$corner.slacks
proc read_slacks {file} {
  set found [dict create]
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 3} {
      dict set found [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $source
  return $found
}
set reference [read_slacks $work/reference_${mode}_$corner.slacks]
set standalone [read_slacks $work/model_${mode}_$corner.slacks]
if {[dict size $reference] == 0 || [dict size $reference] != [dict size $standalone]} {
  error "$tag [dict size $standalone] ports against [dict size $reference] in the reference"
}
set worst 0.0
set differing {}
dict for {port slacks} $reference {
  foreach want $slacks got [dict get $standalone $port] {
    if {$want eq "none" || $got eq "none"} {
      if {$want ne $got} {
        lappend differing "$port $want $got"
      }
      continue
    }
    set worst [expr {max($worst, abs($want - $got))}]
    if {abs($want - $got) > 0.01} {
      lappend differing "$port $want $got"
    }
  }
}
puts [format "%s %d ports, largest slack difference %.3f ps against the sign-off constraints" $tag \
  [dict size $reference] $worst]
foreach line [lrange $differing 0 9] {
  puts "$tag differs: $line"
}
if {[llength $differing]} {
  error "$tag [llength $differing] port slacks differ from the sign-off constraints"
}

# TIMING MODEL
write_timing_model -library_name ntrx_${mode}_$corner -cell_name ntrx $handoff/lib/ntrx_${mode}_$corner.lib
puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
