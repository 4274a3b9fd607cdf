# The buffer in front of each SRAM clock pin, as flow/sram_clock_buffers.tcl placed it.
proc sram_clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
      set drivers [lmap pin [[$iterm getNet] getITerms] {
        if {![$pin isOutputSignal]} continue
        $pin getInst
      }]
      if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $::sram_clock_buffer} {
        error "sram clock taps: [$inst getName]/[[$iterm getMTerm] getName] has no clock buffer of its own"
      }
      lappend buffers [lindex $drivers 0]
    }
  }
  return $buffers
}

# The macro clock pin that a buffer drives, as a database pin or, with sta, as a timing pin.
proc sram_pin_of {buffer {sta 0}} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {$sta} {
        return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      return $iterm
    }
  }
  error "sram clock taps: [$buffer getName] drives no macro"
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Hang every SRAM clock buffer on the tree net that brings its macro pin closest to the
# registers' mean arrival less its master's lead, at the slow corner. Only nets driven
# within the reach (um) are taken, so that no trunk gets a long new wire, and a farther one
# costs 0.25 ps a micron in the choice.
proc hang_sram_clocks {buffers leads reach} {
  set block [ord::get_db_block]

  # REGISTER MEAN
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "sram clock taps: no register has a clock arrival"
  }
  set mean [expr {$total / $count}]
  foreach buffer $buffers {
    set macro [[sram_pin_of $buffer] getInst]
    set target([$buffer getName]) [expr {$mean - [dict get $leads [[$macro getMaster] getName]]}]
  }

  # TREE NETS
  # Only buffers reached from the clock port through buffers alone are taps. A net behind a
  # clock gate would gate the macro's clock with an enable that is not its own.
  set ungated {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || $inst in $buffers || $inst in $ungated} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend ungated $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  set taps {}
  foreach inst $ungated {
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set arrival [late_arrival [get_pins [$inst getName]/Y]]
    if {$arrival eq ""} continue
    box_center $inst x y
    lappend taps [list $x $y $arrival [$output getNet]]
  }
  if {![llength $taps]} {
    error "sram clock taps: the tree has no buffer"
  }

  # CHOICE
  # The first round takes 30 ps for the SRAM buffer and its wire, and each later one the
  # delay that the round before showed at that buffer, which depends on the slew it gets.
  foreach buffer $buffers {
    set own_delay([$buffer getName]) 30.0
  }
  for {set round 0} {$round < 3} {incr round} {
    foreach buffer $buffers {
      box_center $buffer x y
      set best {}
      set nearest {}
      foreach tap $taps {
        lassign $tap tap_x tap_y arrival net
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $net]
        }
        if {$distance > $reach} continue
        set miss [expr {abs($arrival + $own_delay([$buffer getName]) - $target([$buffer getName])) + 0.25 * $distance}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net]
        }
      }
      if {$best eq ""} {
        set best $nearest
      }
      set input [$buffer findITerm A]
      $buffer setDoNotTouch 0
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 1]
      $buffer setDoNotTouch 1
    }
    estimate_parasitics -placement
    foreach buffer $buffers {
      set name [$buffer getName]
      set own_delay($name) [expr {[late_arrival [sram_pin_of $buffer 1]] - [late_arrival [get_pins $name/A]]}]
    }
  }

  # FIGURES
  set worst 0.0
  foreach buffer $buffers {
    set off [expr {[late_arrival [sram_pin_of $buffer 1]] - $target([$buffer getName])}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  puts [format "sram clock taps: %d buffers hung, register mean %.1f ps, worst SRAM pin %.1f ps off its aim" \
    [llength $buffers] $mean $worst]
  foreach buffer $buffers {
    set pin [sram_pin_of $buffer 1]
    puts [format "sram clock taps: %s at %.1f ps, aim %.1f ps" [get_full_name $pin] [late_arrival $pin] \
      $target([$buffer getName])]
  }
}

proc box_center {inst x_name y_name} {
  upvar $x_name x $y_name y
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
