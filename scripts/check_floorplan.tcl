source flow/settings.tcl
set out $::env(NTRX_OUT)
if {[info exists ::env(NTRX_CHECK_DB)]} {
  set database $::env(NTRX_CHECK_DB)
} else {
  set database $out/placed.odb
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set results {}
set faults {}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc result {name value} {
  global results
  lappend results [format "%-28s %s" $name $value]
}

# Faults whose key NTRX_FLOORPLAN_MISSES names are printed as listed misses and do not fail
# the check. Each stands as missed in the README's targets table.
set listed_keys {}
if {[info exists ::env(NTRX_FLOORPLAN_MISSES)]} {
  set listed_keys $::env(NTRX_FLOORPLAN_MISSES)
}
set misses {}
set missed_keys {}

proc fault {text {key {}}} {
  global faults misses missed_keys listed_keys
  if {$key ne {} && $key in $listed_keys} {
    lappend misses $text
    lappend missed_keys $key
  } else {
    lappend faults $text
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# UTILIZATION
# The core holds the synthesized cells and the macros at the starting utilization, as a 3:2
# rectangle. After scan, buffers and repair the placed cells must still leave room.
set synthesis {}
set file [open $out/synth_count.txt]
while {[gets $file line] >= 0} {
  dict set synthesis {*}$line
}
close $file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {([dict get $synthesis cell_area_um2] + [dict get $synthesis macro_area_um2]) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
result start_utilization [format %.3f $start_utilization]
result core_um [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
if {abs($start_utilization - $core_utilization) > 0.005} {
  fault [format "starting utilization %.3f, planned %.2f" $start_utilization $core_utilization] start_utilization
}
if {abs($aspect - $core_aspect) > 0.01} {
  fault [format "core aspect %.3f, planned %.2f" $aspect $core_aspect]
}

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
result placed_utilization [format %.3f $placed_utilization]
if {$placed_utilization > 0.70} {
  fault [format "placed utilization %.3f is over 0.70" $placed_utilization]
}

# MACROS
# Only rotations that keep the pin edge upright, inside the core, and a halo free of cells.
set halo [expr {round($macro_halo * $dbu)}]
set cell_boxes [lmap inst $cells { $inst getBBox }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  set inside 0
  foreach cell_box $cell_boxes {
    if {[overlaps $cell_box $keep_out]} {
      incr inside
    }
  }
  if {$inside} {
    fault "$name has $inside cells in its halo"
  }

  # The pin edge faces a channel: no other macro within two halos and a row band of it.
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set channel [odb::Rect]
  set depth [expr {2 * $halo + round(2.0 * $dbu)}]
  if {$pins_east} {
    $channel init [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]
  } else {
    $channel init [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $channel]} {
      fault "$name faces [$other getName] across its pin edge"
    }
  }
}
result macros [llength $macros]
if {[llength $macros] != 12} {
  fault "[llength $macros] macros where the design has 12"
}

# PINS
# Receive west, host east, controller ports north, posts and controls south. West and east
# pins use the horizontal layers, north and south ones the vertical layers.
set pin_rules {
  rx_*    left    {M4 M6}
  host_*  right   {M4 M6}
  sq_*    top     {M5 M7}
  cpl_*   top     {M5 M7}
  r2t_*   top     {M5 M7}
  desc_*  bottom  {M5 M7}
  clk     bottom  {M5 M7}
  por_n   bottom  {M5 M7}
  rst_n   bottom  {M5 M7}
  scan_*  bottom  {M5 M7}
  bist_*  bottom  {M5 M7}
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach {pattern side layers} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $side $layers]
      break
    }
  }
  if {$rule eq ""} {
    fault "pin $name has no side"
    continue
  }
  lassign $rule side layers
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fault "pin $name has [llength $pins] shapes"
    continue
  }
  foreach shape [[lindex $pins 0] getBoxes] {
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set found [expr {
      $x <= [$die xMin] + 1000 ? "left" :
      $x >= [$die xMax] - 1000 ? "right" :
      $y <= [$die yMin] + 1000 ? "bottom" :
      $y >= [$die yMax] - 1000 ? "top" : "inside"}]
    if {$found ne $side} {
      fault "pin $name is on the $found edge, planned $side"
    }
    if {$layer ni $layers} {
      fault "pin $name is on $layer, planned $layers"
    }
    if {$name eq "clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 10} {
      fault "pin clk is not mid-south"
    }
  }
  incr pin_count
}
result signal_pins $pin_count

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan input and QN of its flops to scan_out[i]; an
# inverter may stand last. Every flop is on exactly one chain.
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master_name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fault "$plain_flops flops are not scan flops"
}
# Buffers and inverters that repair put on a chain are passed through.
proc scan_loads {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $found $ports
}

set on_chain {}
set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} {
      set ended [expr {"scan_out\[$chain\]" in $ports}]
      break
    }
    if {[llength $next] > 1} {
      fault "chain $chain forks at net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      fault "[$inst getName] is on two chains"
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chain
}
result scan_chains $chain
result scan_chain_lengths "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
result scan_flops $scan_flops
if {$chain != $scan_chains} {
  fault "$chain scan chains, planned $scan_chains"
}
if {[dict size $on_chain] != $scan_flops} {
  fault "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths differ by more than one flop"
}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7 in the flow's settings and in the layout. M8 and M9
# carry supply alone.
set signal_top 7
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
  foreach layer $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $signal_top} {
      fault "$name layer $layer lies above M7"
    }
  }
}
if {$supply_only_layers ne {M8 M9}} {
  fault "supply-only layers are $supply_only_layers, planned M8 M9"
}
set supply_wire_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $signal_top} {
        fault "signal net [$net getName] has a wire on [$layer getName]"
      }
      if {$supply} {
        dict set supply_wire_layers [$layer getName] 1
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach layer [[$net getWire] getLayers] {
      if {[$layer getRoutingLevel] > $signal_top} {
        fault "signal net [$net getName] is routed on [$layer getName]"
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_wire_layers $layer]} {
    fault "the power grid has no straps on $layer"
  }
}

# PENDING ROWS
# A listed miss stands in the pending list as floorplan_KEY until it is met, and a row whose
# miss is gone must go too.
set pending_file signoff/pending
if {[info exists ::env(NTRX_PENDING)]} {
  set pending_file $::env(NTRX_PENDING)
}
set rows {}
set file [open $pending_file]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)} $line -> row]} {
    lappend rows $row
  }
}
close $file
foreach key $listed_keys {
  set row floorplan_$key
  if {$key in $missed_keys && $row ni $rows} {
    fault "listed miss $key has no row $row in $pending_file"
  } elseif {$key ni $missed_keys && $row in $rows} {
    fault "$key is met, but $pending_file still holds row $row"
  }
}

# VERDICT
set report [open $out/check_floorplan.rpt w]
foreach line $results {
  puts $report $line
}
foreach fault $faults {
  puts $report "fault: $fault"
}
foreach miss $misses {
  puts $report "listed miss: $miss"
}
close $report
foreach line $results {
  puts "check floorplan: $line"
}
foreach fault [lrange $faults 0 29] {
  puts "check floorplan: fault: $fault"
}
foreach miss $misses {
  puts "check floorplan: listed miss: $miss"
}
if {[llength $faults]} {
  error "check floorplan: [llength $faults] faults"
}
puts "check floorplan: passed"
