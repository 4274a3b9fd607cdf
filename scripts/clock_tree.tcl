source flow/settings.tcl
foreach name {CHECK_LAYOUT NTRX_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check clocks: $name is not set"
  }
}
set layout $::env(CHECK_LAYOUT)
set mode $::env(NTRX_MODE)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set tag "check clocks $mode $corner:"
if {![file readable $layout]} {
  error "$tag cannot read $layout"
}
if {$corner ni {TT SS FF}} {
  error "$tag corner must be TT, SS or FF"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# CLOCK NETWORK
# Walk from the clock port through buffers, inverters and clock gates. Register and macro
# clock pins end the walk, and anything else the clock reaches is reported as a stray load.
proc output_of {instance} {
  lindex [get_pins -of_objects $instance -filter "direction == output"] 0
}

set port_net [get_nets -of_objects [get_ports clk]]
if {[llength $port_net] != 1} {
  error "$tag the clock port has no net"
}
set nets [list $port_net]
set seen_nets {}
set tree_pins [list [sta::get_port_pin [get_ports clk]]]
set register_pins {}
set macro_pins {}
set stray_pins {}
set tree_cells 0
set gates 0
set on_port_net 0
set largest_fanout 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set name [get_full_name $net]
  if {[dict exists $seen_nets $name]} continue
  dict set seen_nets $name 1
  set fanout 0
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} continue
    incr fanout
    set instance [$pin instance]
    set master [[$instance cell] name]
    set port [get_property $pin name]
    if {$master in $macro_masters} {
      lappend macro_pins $pin
      if {$net eq $port_net} {
        incr on_port_net
      }
    } elseif {[regexp {^ICG} $master] && $port eq "CLK"} {
      incr gates
      lappend nets [get_nets -of_objects [output_of $instance]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr tree_cells
      lappend nets [get_nets -of_objects [output_of $instance]]
    } elseif {$port eq "CLK"} {
      lappend register_pins $pin
      if {$net eq $port_net} {
        incr on_port_net
      }
    } else {
      lappend stray_pins $pin
    }
  }
  set largest_fanout [expr {max($largest_fanout, $fanout)}]
}

puts "$tag $layout"
puts [format "%s %d register and %d macro clock pins, %d clock gates, %d tree buffers and inverters, %d nets, largest fanout %d" \
  $tag [llength $register_pins] [llength $macro_pins] $gates $tree_cells [dict size $seen_nets] $largest_fanout]
foreach pin [lrange $stray_pins 0 9] {
  puts "$tag clock reaches [get_full_name $pin]"
}
if {[llength $stray_pins]} {
  error "$tag failed, the clock reaches [llength $stray_pins] pins that are neither clock pins nor tree cells"
}
if {[llength $register_pins] == 0} {
  error "$tag failed, the clock reaches no register"
}

# Before the tree is built the port's own net carries the registers. Skew and slew mean
# nothing there, so the check stops rather than pass on ideal clocks.
if {$on_port_net} {
  error "$tag failed, no clock tree: $on_port_net register and macro clock pins are on the clock port's own net"
}

# TIMING SET-UP
set clock_tree_built 1
read_sdc flow/ntrx.sdc
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$spef ne ""} {
  read_spef $spef
  puts "$tag parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "$tag note: no SPEF given, parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# ARRIVALS
# Insertion delay is the late arrival of the rising edge at each clock pin. Skew is the
# spread of those arrivals.
proc arrivals {label pins} {
  global tag mode
  set late {}
  set early {}
  set missing 0
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || abs($max) > 1e20} {
      incr missing
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {[llength $late] == 0} {
    puts [format "%s %-9s no clock arrival at any of %d pins" $tag $label [llength $pins]]
    return $missing
  }
  set sum [tcl::mathop::+ {*}$late]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts [format "%s %-9s %6d pins, arrival min %.1f max %.1f mean %.1f ps, skew %.1f ps (early %.1f to %.1f ps)" \
    $tag $label [llength $late] $low $high [expr {$sum / [llength $late]}] [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  if {$missing} {
    puts "$tag $label $missing pins get no clock edge"
  }
  return $missing
}
set unclocked [arrivals registers $register_pins]
incr unclocked [arrivals macros $macro_pins]

# In shift the test enable of every clock gate is held high, and the timer then passes no
# clock edge through the gate, so registers behind gates are unclocked there by design.
if {$unclocked && $mode ne "shift"} {
  error "$tag failed, $unclocked clock pins get no clock edge"
}

# CLOCK SLEW
# The SDC's clock-path limit applies at every corner. Without one, sign-off holds clock pins
# to 60 ps at the typical corner, and the other corners are reported only.
set limit ""
set source [open flow/ntrx.sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    regexp {([0-9.]+)} [string map {-clock_path {}} $arguments] -> limit
  }
}
close $source
if {$limit eq "" && $corner eq "TT"} {
  set limit 60.0
}

# The limit holds at the clock pins of registers and macros. Pins inside the tree are only
# reported, since sign-off and the libraries allow far slower edges there.
proc worst_slew {pins} {
  set worst [list 0.0 ""]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}
lassign [worst_slew $tree_pins] worst worst_pin
puts [format "%s tree slew worst %.1f ps at %s over %d pins, reported only" $tag $worst $worst_pin \
  [llength $tree_pins]]

set clock_pins [concat $register_pins $macro_pins]
set over {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$limit ne "" && [string is double -strict $slew] && $slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
lassign [worst_slew $clock_pins] worst worst_pin
puts [format "%s clock slew worst %.1f ps at %s over %d clock pins, limit %s" $tag $worst $worst_pin \
  [llength $clock_pins] [expr {$limit eq "" ? "none at this corner" : "$limit ps"}]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "%s slew %.1f ps at %s" $tag {*}$entry]
}
if {[llength $over]} {
  error "$tag failed, [llength $over] clock pins over $limit ps"
}
puts "$tag passed"
