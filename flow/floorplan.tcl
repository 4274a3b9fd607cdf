source flow/settings.tcl
set out $::env(NTRX_OUT)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $out/synth.v
link_design ntrx
set ::env(NTRX_MODE) flow
read_sdc flow/ntrx.sdc

# CORE SIZE
# The core holds the macros' LEF footprints and the synthesized cells at the starting
# utilization, as a 3:2 rectangle on whole rows and sites.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# Since RTL freeze the core keeps the size it had then, whatever the cells add up to.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  puts [format "floorplan: core frozen at %.3f x %.3f um, starting utilization %.1f%%" \
    $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# MACRO GROUPS
# Each group's west edge is given on the plan's core and scales with the core width. Its
# macros keep their spacing. A south group sits its offset above the core's south edge, a
# north group its offset below the north edge.
#  group       west   edge   offset
set macro_groups {
  payload      64.0   south  2.0
  sqe          64.0   north  2.0
  north_east  147.0   north  2.0
  rings       160.0   south  2.0
}

# MACROS
# A macro is found by its master and the unit that holds it; index counts the unit's macros
# of that master in name order. dx and dy run east and away from the group's edge. MY turns
# the pin edge to the east, so the pin edges of each pair face the channel between them.
#  unit         index  master              group       dx      dy      orient
set macro_table {
  u_staging    0      fakeram7_64x256     payload      0.00    0.00   MY
  u_staging    1      fakeram7_64x256     payload     53.25    0.00   R0
  u_staging    2      fakeram7_64x256     payload      0.00   54.80   MY
  u_staging    3      fakeram7_64x256     payload     53.25   54.80   R0
  u_capsule    0      fakeram7_64x256     sqe          0.00    0.00   MY
  u_capsule    1      fakeram7_64x256     sqe         53.25    0.00   R0
  u_scheduler  0      fakeram_256x64      north_east   0.00    0.00   MY
  u_scheduler  1      fakeram_256x64      north_east  26.72    0.00   R0
  u_tracker    0      fakeregfile_128x64  north_east  44.44    0.00   MY
  u_tracker    1      fakeregfile_128x64  north_east  60.80    0.00   MY
  u_rings      0      fakeram_256x128     rings        0.00    0.00   MY
  u_rings      1      fakeram_256x128     rings       26.72    0.00   R0
}

set x_scale [expr {$core_width / [lindex $plan_core 0]}]
set placed {}
foreach {unit index master group dx dy orient} $macro_table {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string first ".$unit." ".[$inst getName]"] >= 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set found [lsort -index 0 $found]
  if {$index >= [llength $found]} {
    error "floorplan: $unit holds [llength $found] $master macros, the table wants index $index"
  }
  set inst [lindex $found $index 1]
  set macro [$inst getMaster]
  set width [expr {double([$macro getWidth]) / $dbu}]
  set height [expr {double([$macro getHeight]) / $dbu}]
  set group_spec [lsearch -exact -inline -index 0 [lmap {g w e o} $macro_groups {list $g $w $e $o}] $group]
  lassign $group_spec group_name west edge offset
  set x [expr {$core_margin + $west * $x_scale + $dx}]
  if {$edge eq "south"} {
    set y [expr {$core_margin + $offset + $dy}]
  } else {
    set y [expr {$core_margin + $core_height - $offset - $dy - $height}]
  }
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  # The macros' M4 pins sit 0.012 um plus a multiple of 0.048 um above their origin, as the M4
  # tracks do above the die's, so the origin goes on the 0.048 um grid. On the row grid no
  # pin had a track and the router found no access point.
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $placed]} {
  error "floorplan: [llength $placed] of $macro_count macros are in the table"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

# SAVE
write_db $out/floorplan.odb
write_def $out/floorplan.def
