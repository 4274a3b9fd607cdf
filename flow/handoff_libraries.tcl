# LIBRARIES OF ONE CORNER
# The clock gates' views come from the run-time copies in HANDOFF_LIBERTY, whose GCLK arc has
# no when condition. With the stock view the timer passes no clock edge through a gate whose
# test enable is held high, and shift timing would lose every register behind a gate.
proc handoff_libraries {corner} {
  set files {}
  foreach lib [corner_libs $corner] {
    set copy $::env(HANDOFF_LIBERTY)/[file tail $lib]
    if {[string match *_SEQ_* $lib]} {
      if {![file readable $copy]} {
        error "handoff: no run-time copy $copy"
      }
      set lib $copy
    }
    lappend files $lib
  }
  return $files
}

proc handoff_read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# The clock port gets no driving cell. The top's tree drives clk, and a cell there would add
# its own delay to the clock latency, and so to every arc of the timing model.
proc handoff_skip_clock_drive {} {
  set origin [namespace origin set_driving_cell]
  rename $origin ${origin}_all
  proc $origin {args} [string map [list ORIGIN $origin] {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set ports [lmap port [lindex $args end] {
      if {[get_full_name $port] in $sources} continue
      set port
    }]
    if {[llength $ports]} {
      ORIGIN_all {*}[lrange $args 0 end-1] $ports
    }
  }]
  if {$origin ne "::set_driving_cell" && [info commands ::set_driving_cell] ne ""} {
    rename ::set_driving_cell {}
    interp alias {} ::set_driving_cell {} $origin
  }
}

# PORT SLACKS
# One line a port: name, worst setup slack and worst hold slack over every path through it.
proc handoff_port_slacks {file} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set stream [open $file w]
  foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $sources || [get_property $port direction] ni {input output}} continue
    set pin [sta::get_port_pin $port]
    puts $stream [format "%s %s %s" $name [handoff_number [get_property $pin slack_max]] \
      [handoff_number [get_property $pin slack_min]]]
  }
  close $stream
}

proc handoff_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

# PARASITICS
# A driver may lack parasitics only where its net has no load: unread inputs and unused
# outputs of adders and buffers have no wire to extract.
proc handoff_check_annotation {report tag} {
  report_parasitic_annotation -report_unannotated > $report
  set source [open $report]
  set text [read $source]
  close $source
  set counts [regexp -all -inline {Found (\d+)} $text]
  if {[llength $counts] != 4} {
    error "$tag cannot read the parasitic annotation report"
  }
  lassign $counts - unannotated - partial
  if {$partial} {
    error "$tag $partial drivers with partial parasitics, see [file tail $report]"
  }
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set net [get_property $pin net]
    if {$net in {"" NULL}} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      puts "$tag no parasitics on $name, which has $loads loads"
      incr loaded
    }
  }
  if {$loaded} {
    error "$tag $loaded loaded drivers without parasitics, see [file tail $report]"
  }
  puts "$tag parasitics on every loaded net, $unannotated drivers without a load have none"
}
