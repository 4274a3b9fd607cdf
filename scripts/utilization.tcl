source flow/settings.tcl
if {![info exists ::env(CHECK_LAYOUT)]} {
  error "check utilization: CHECK_LAYOUT is not set"
}
set layout $::env(CHECK_LAYOUT)
if {![file readable $layout]} {
  error "check utilization: cannot read $layout"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc square_um {width height} {
  global dbu
  expr {double($width) * $height / $dbu / $dbu}
}

# AREAS
# Taps count as cells. Fill and decap only take up space that is left, so they are counted
# apart and kept out of the ratio.
set core_area [square_um [$core dx] [$core dy]]
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set fill_count 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_um [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill_count
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "check utilization: %s" $layout]
puts [format "check utilization: core %.3f x %.3f um, %.1f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "check utilization: %d cells %.1f um2, %d macros %.1f um2, %d fill and decap %.1f um2" \
  $cell_count $cell_area $macro_count $macro_area $fill_count $fill_area]
if {$core_area <= 0 || $cell_count == 0 || $macro_count == 0} {
  error "check utilization: nothing to measure (core area $core_area, $cell_count cells, $macro_count macros)"
}

# VERDICT
# The ceiling leaves the clock tree, hold buffers and the router's detours room after
# placement. Denser blocks in this kit lost timing in legalization and routed with overflow.
set ceiling 0.70
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check utilization: %.1f%% of the core, start target %.0f%%, ceiling %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $ceiling}]]
if {$utilization > $ceiling} {
  error [format "check utilization: failed, %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $ceiling}]]
}
puts "check utilization: passed"
