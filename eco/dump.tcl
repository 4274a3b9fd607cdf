source flow/settings.tcl
read_db $::env(NTRX_ECO_START)
set block [ord::get_db_block]
set dump [open $::env(NTRX_ECO_DUMP) w]
foreach inst [$block getInsts] {
  puts $dump "inst [$inst getName] [[$inst getMaster] getName]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver "- -"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  puts $dump "net [$net getName] $driver"
}
close $dump
puts "eco dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
