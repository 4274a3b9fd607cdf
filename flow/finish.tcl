source flow/settings.tcl
set out $::env(NTRX_OUT)

source flow/corners.tcl
read_db $out/eco.odb
set ::env(NTRX_MODE) flow
set ::clock_tree_built 1
read_sdc flow/ntrx.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_thread_count $::env(NTRX_THREADS)

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
# Every threshold flavour needs its own, because a gap takes the implant of its neighbours.
# The taps stay where the floorplan put them.
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect

# CHECKS
# Every site of every row must hold a cell once fill is in.
check_placement -verbose
set block [ord::get_db_block]
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set empty_sites 0
set site_dbu [expr {round($site_width * [$block getDefUnits])}]
dict for {y width} $row_width {
  set used [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
  incr empty_sites [expr {($width - $used) / $site_dbu}]
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "finish: $empty_sites empty sites, $taps taps"
if {$empty_sites > 0} {
  error "finish: $empty_sites sites left empty after fill"
}

# SAVE
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out/final.v

# VIEWS FOR THE GDS MERGE
set cell_gds [lmap flavor {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set views [open $out/final_views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $views "lef $lef"
}
foreach gds $cell_gds {
  puts $views "gds $gds"
}
puts $views "lyt $platform_dir/KLayout/asap7.lyt"
close $views
