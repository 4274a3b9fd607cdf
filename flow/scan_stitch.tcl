set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie cells go, and the port is left unconnected.
proc free_output_port {port} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[[$driver getMaster] getName] in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

# ORDER
# Scan flops are cut into vertical stripes of equal count, one chain each from west to east.
# A chain runs north through the west half of its stripe and back south through the east
# half, so that both of its ends lie near the south edge, where the scan pins are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center_of $inst] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 0 $flops]

set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# chain, scan input, scan output, length, then the flops from the scan input on"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chains}]
  set stripe [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set order [lmap entry [concat $north $south] { lindex $entry 2 }]

  # STITCH
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_${chain}_chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # Every scan flop inverts its scan input at QN. A chain of odd length ends in an inverter,
  # so each chain passes its scan input to its scan output unchanged.
  set length [llength $order]
  set port [free_output_port "scan_out\[$chain\]"]
  if {$length % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_inverter_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_${chain}_chain"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $port_net
    $port connect $port_net
    lassign [center_of [lindex $order end]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
  } else {
    $port connect $previous
  }
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
puts "scan stitch: $flop_count flops in $scan_chains chains of [expr {$flop_count / $scan_chains}] to [expr {($flop_count + $scan_chains - 1) / $scan_chains}]"
