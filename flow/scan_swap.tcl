source flow/settings.tcl
set out $::env(NTRX_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each plain flop gets the scan flop of the same drive and threshold. Both have QN only, so
# the function is kept while scan_en is low. The scan input stays open until the chains are
# stitched by location after the first global placement.
set swapped 0
set plain_left {}
set old_insts {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} {
    if {[regexp {^(DFF|DLL|DHL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
      lappend plain_left [$inst getName]
    }
    continue
  }
  lappend old_insts $inst
}

foreach inst $old_insts {
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_swap [[$inst getMaster] getName]]]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $connections $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $plain_left] sequential cells left without scan"
if {[llength $plain_left]} {
  puts "scan swap: without scan: [lrange $plain_left 0 19]"
  error "scan swap: every flop must be a scan flop"
}

write_db $out/scan_swap.odb
