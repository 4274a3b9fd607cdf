source flow/settings.tcl
set out $::env(NTRX_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/placed.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
# Macro origins sit on the M4 track pitch in y, so that their pins meet the tracks.
set track_dbu [expr {round(0.048 * $dbu)}]
set faults {}

# CELL PLACEMENT
check_placement -verbose

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend faults "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu || [$box yMin] % $track_dbu} {
    lappend faults "$name is off the placement grid or the M4 track grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY CONNECTIONS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_supply
      if {$open_supply <= 20} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/check_placed_$net.rpt} message]} {
    lappend faults "supply $net: $message"
  }
}

puts "check placed: [llength $macros] macros, $open_supply supply pins open, [llength $faults] faults"
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults]} {
  error "check placed: [llength $faults] faults"
}
