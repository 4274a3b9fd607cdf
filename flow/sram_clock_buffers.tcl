set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer_width [$buffer_master getWidth]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_site {row x width} {
  global taken
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  set right [expr {$x + $width}]
  foreach other $taken {
    lassign $other left bottom other_right top
    if {$left < $right && $other_right > $x && $bottom < [$box yMax] && $top > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# BUFFERS
# Every SRAM clock pin (25 fF) gets a buffer of its own just outside the macro's halo, in
# front of the pin. The tree builder then sees a balanced sink there in place of a large
# load at a leaf.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Rows nearest the pin first, then sites away from the pin edge.
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
      list [expr {abs([[$row getBBox] yMin] - $pin_y)}] $row
    }]]
    set location {}
    foreach entry [lrange $rows 0 40] {
      set row [lindex $entry 1]
      for {set step 0} {$step < 60 && $location eq ""} {incr step} {
        if {$pins_east} {
          set x [expr {[$box xMax] + $halo_dbu + $step * $site_dbu}]
        } else {
          set x [expr {[$box xMin] - $halo_dbu - $buffer_width - $step * $site_dbu}]
        }
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + (($x - $origin) / $site_dbu) * $site_dbu}]
        if {[free_site $row $x $buffer_width]} {
          set location [list $x [[$row getBBox] yMin] [$row getOrient]]
        }
      }
      if {$location ne ""} break
    }
    if {$location eq ""} {
      error "sram clock buffers: no free site near [$inst getName]/$pin"
    }

    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $sram_clock_buffer \
      -load_pins [get_pins "[$inst getName]/$pin"] \
      -buffer_name sram_clock_buffer -net_name sram_clock]]
    lassign $location x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    set placed_box [$buffer getBBox]
    lappend taken [list [$placed_box xMin] [$placed_box yMin] [$placed_box xMax] [$placed_box yMax]]
    set_dont_touch [$buffer getName]
    incr count
  }
}
puts "sram clock buffers: $count placed"
