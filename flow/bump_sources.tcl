source flow/settings.tcl
set out $::env(NTRX_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $out/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# M9 STRAPS
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [list \
        [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}] \
        [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
    }
  }
}

# SOURCE POINTS
# Each bump feeds the M9 straps of its own rail that lie under its pad, at three points
# along each strap.
set half_pad [expr {$bump_pad / 2}]
set step [expr {$bump_pad * 3 / 8}]
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
set bumps 0
foreach site [bump_sites $die_width $die_height] {
  lassign $site bump_x bump_y net_name
  set fed 0
  foreach strap $straps($net_name) {
    lassign $strap x bottom top
    if {abs($x - $bump_x) > $half_pad} continue
    foreach offset [list -$step 0 $step] {
      set y [expr {min(max($bump_y + $offset, $bottom + 1.0), $top - 1.0)}]
      lappend points($net_name) [format {["M9", %.3f, %.3f]} $x $y]
    }
    incr fed
  }
  if {$fed == 0} {
    error "bump sources: the $net_name bump at $bump_x $bump_y covers no $net_name strap"
  }
  incr bumps
}

set file [open $out/bump_sources.toml w]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $file "  $point,"
  }
  puts $file "\]"
}
close $file
puts "bump sources: $bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
