# Insertion delay and skew of the register tree, and the arrival at every SRAM clock pin
# beside it, at each corner, then the register figures.
proc clock_report {path} {
  file delete $path
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner >> $path
    report_clock_skew -setup -scenes $corner >> $path
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        report_arrival -scene $corner -digits 1 [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] >> $path
      }
    }
  }
  set figures [clock_figures]
  puts $figures
  set file [open $path a]
  puts $file $figures
  close $file
}

# REGISTER FIGURES
# The registers that a port reaches, or that drive a port, through at most a few gates.
proc port_registers {} {
  set registers {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] eq "clk"} continue
    set forward [expr {[$port getIoType] eq "INPUT"}]
    set nets [list $net 0]
    while {[llength $nets]} {
      set nets [lassign $nets net depth]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$forward == [$iterm isOutputSignal]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          dict set registers [$inst getName] $inst
          continue
        }
        if {$depth >= 4} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other isOutputSignal] != $forward} continue
          if {[[$other getNet] getSigType] in {POWER GROUND}} continue
          lappend nets [$other getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  return [dict values $registers]
}

proc register_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# One line with the registers' late arrival (mean, first, last), the worst port register off
# that mean and the largest clock-pin slew, at the slow corner with derates.
proc clock_figures {} {
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [register_arrival $pin]
    if {$arrival eq ""} continue
    lappend arrivals $arrival
    set pin_slew [get_property $pin slew_max_rise]
    if {[string is double -strict $pin_slew] && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  if {![llength $arrivals]} {
    error "clock figures: no register has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set port_count 0
  set port_worst 0.0
  foreach inst [port_registers] {
    set pin [clock_pin_of $inst]
    if {$pin eq ""} continue
    set arrival [register_arrival $pin]
    if {$arrival eq ""} continue
    incr port_count
    if {abs($arrival - $mean) > abs($port_worst)} {
      set port_worst [expr {$arrival - $mean}]
    }
  }
  return [format "clock figures: %d registers at %.1f ps mean, %.1f to %.1f ps (%.1f ps apart), port registers (%d) at most %+.1f ps off the mean, clock-pin slew %.1f ps" \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $port_count \
    $port_worst $slew]
}
