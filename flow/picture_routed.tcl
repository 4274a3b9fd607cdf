source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(NTRX_DEF)

# Signal and clock wires on M2 to M7 over the cells. The supply mesh would cover them.
gui::set_display_controls "Layers/*" visible true
foreach layer $supply_only_layers {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
gui::fit
save_image -area $area -width 2400 [file normalize $::env(NTRX_PICTURE)]
exit
