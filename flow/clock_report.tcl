# Insertion delay and skew of the register tree, and the arrival at every SRAM clock pin
# beside it, at each corner.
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
}
