# One line of figures for the stage's log, and the worst checks of each kind at each
# corner in OUT/NAME_checks.rpt.
proc stage_report {stage} {
  global out
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

  # Utilization counts cells, taps and macros over the core, as sign-off does.
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock] && [$master getName] ne $::tap_cell} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]

  set report $out/${stage}_checks.rpt
  file delete $report
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance \
      -max_fanout >> $report
  }

  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d cells, utilization %.1f%%" \
    $stage $setup $setup_total $hold $hold_total $cells $utilization]
}
