source flow/settings.tcl
source flow/handoff_libraries.tcl
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set tag "handoff readback:"
set_thread_count $::env(HANDOFF_THREADS)

handoff_read_physical
read_db $::env(HANDOFF_LAYOUT)
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# ABSTRACT AGAINST THE LAYOUT
read_lef $handoff/ntrx.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster ntrx]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$tag the abstract holds no macro ntrx"
}
set faults {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

proc boxes_of {pins method} {
  set found {}
  foreach pin $pins {
    foreach box [$pin $method] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $found
}

proc side_of {box width height} {
  lassign $box layer x0 y0 x1 y1
  if {$y0 == 0} { return south }
  if {$y1 == $height} { return north }
  if {$x0 == 0} { return west }
  if {$x1 == $width} { return east }
  return inside
}

set sides [dict create]
set layers [dict create]
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no pin $name"
    continue
  }
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set placed [boxes_of [$term getBPins] getBoxes]
  set abstract [boxes_of [$mterm getMPins] getGeometry]
  if {$placed ne $abstract} {
    lappend faults "pin $name is $abstract in the abstract and $placed in the layout"
    continue
  }
  if {[$term getIoType] ne [$mterm getIoType]} {
    lappend faults "pin $name is [$mterm getIoType] in the abstract and [$term getIoType] in the layout"
  }
  foreach box $abstract {
    dict incr sides [side_of $box [$die dx] [$die dy]]
    dict incr layers [lindex $box 0]
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] ports in the layout"
}
if {[dict exists $sides inside]} {
  lappend faults "[dict get $sides inside] pin shapes away from the edge"
}

# SUPPLY PINS UNDER THE BUMPS
# Every bump's pad must land on an M9 strap of its own rail in the abstract.
set straps [dict create]
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    lappend faults "no supply pin $net"
    continue
  }
  foreach box [boxes_of [$mterm getMPins] getGeometry] {
    dict lappend straps $net $box
  }
}
set bumps 0
set half [expr {$bump_pad / 2 * $microns}]
foreach site [bump_sites [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]] {
  lassign $site x y net
  set x [expr {$x * $microns}]
  set y [expr {$y * $microns}]
  set landed 0
  foreach box [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq "M9" && $x0 < $x + $half && $x1 > $x - $half && $y0 < $y + $half && $y1 > $y - $half} {
      set landed 1
    }
  }
  incr bumps
  if {!$landed} {
    lappend faults "the $net bump at [expr {$x / $microns}] [expr {$y / $microns}] lands on no $net strap"
  }
}
set supply_counts [lmap net {VDD VSS} {
  set counts [dict create]
  foreach box [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
    dict incr counts [lindex $box 0]
  }
  string cat $net " " [join [lmap {layer count} $counts { string cat $count " on " $layer }] ", "]
}]

set stream [open $work/readback_lef.txt w]
puts $stream [format "size_um %.3f %.3f" [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
puts $stream "pins [llength [$master getMTerms]]"
puts $stream "signal_pins $signal_pins"
puts $stream "sides [lsort -stride 2 $sides]"
puts $stream "pin_layers [lsort -stride 2 $layers]"
puts $stream "supply [join $supply_counts {; }]"
puts $stream "bumps $bumps"
close $stream
puts [format "%s abstract %.3f x %.3f um, %d pins, sides %s, layers %s, %s, %d bumps landed" $tag \
  [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}] [llength [$master getMTerms]] \
  [lsort -stride 2 $sides] [lsort -stride 2 $layers] [join $supply_counts {; }] $bumps]
foreach fault [lrange $faults 0 19] {
  puts "$tag $fault"
}
if {[llength $faults]} {
  error "$tag the abstract differs from the layout in [llength $faults] places"
}
