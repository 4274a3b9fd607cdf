source flow/settings.tcl
lassign $argv netlist report_file

# CELL SIZES
set sizes {}
foreach lef [concat $cell_lefs $macro_lefs] {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
    if {[info exists name] && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $name [expr {$width * $height}]
    }
  }
  close $file
}

# INSTANCES
set file [open $netlist]
set text [read $file]
close $file
set counts {}
foreach {all master} [regexp -all -line -inline {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  if {$master in {module input output inout wire assign}} continue
  dict incr counts $master
}

set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set flops 0
set by_threshold {R 0 L 0 SL 0}
foreach {master count} $counts {
  if {![dict exists $sizes $master]} {
    error "cell count: $master has no LEF"
  }
  set size [expr {$count * [dict get $sizes $master]}]
  if {$master in $macro_masters} {
    incr macros $count
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  incr cells $count
  set area [expr {$area + $size}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops $count
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> threshold
  dict incr by_threshold $threshold $count
}
set slvt_share [expr {double([dict get $by_threshold SL]) / $cells}]

set report [open $report_file w]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report "flops $flops"
puts $report "macros $macros"
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "rvt_cells [dict get $by_threshold R]"
puts $report "lvt_cells [dict get $by_threshold L]"
puts $report "slvt_cells [dict get $by_threshold SL]"
puts $report [format "slvt_share %.3f" $slvt_share]
close $report
puts [format "cell count: %d cells, %.1f um2, %d flops, %d macros, SLVT %.1f%%" \
  $cells $area $flops $macros [expr {100 * $slvt_share}]]

if {$macros != 12} {
  error "cell count: $macros macros where the design has 12"
}
if {$slvt_share > $slvt_share_max} {
  error [format "cell count: SLVT cells are %.1f%% of all, over the %.0f%% allowed" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
