set work $::env(HANDOFF_WORK)
set file $::env(HANDOFF_LIB)
set library [file rootname [file tail $file]]
set tag "handoff liberty $library:"

# TIMING MODEL READ ALONE
# A session of its own, since the nine models hold the same cell.
read_liberty $file
set cell [lindex [get_lib_cells $library/ntrx] 0]
set pins [llength [get_lib_pins $library/ntrx/*]]
set kinds [dict create]
foreach arcs [$cell timing_arc_sets] {
  dict incr kinds [string map {" " _} [$arcs role]]
}
report_lib_cell $library/ntrx > $work/readback_$library.rpt
set stream [open $work/readback_$library.txt w]
puts $stream "$library pins $pins [lsort -stride 2 $kinds]"
close $stream
puts "$tag $pins pins, arcs [lsort -stride 2 $kinds]"
foreach kind {setup hold Reg_Clk_to_Q} {
  if {![dict exists $kinds $kind]} {
    error "$tag no $kind arcs"
  }
}
