# PIN REGIONS
# Pins follow the data flow: receive west, host east, controller ports north, posts and
# controls south. Positions are on the plan's core and scale with it.
proc edge_span {edge from to} {
  global core_margin x_scale core_height plan_core
  if {$edge in {top bottom}} {
    set scale $x_scale
  } else {
    set scale [expr {$core_height / [lindex $plan_core 1]}]
  }
  format "%s:%.2f-%.2f" $edge [expr {$core_margin + $from * $scale}] [expr {$core_margin + $to * $scale}]
}
set_io_pin_constraint -pin_names [get_ports rx_*] -region [edge_span left 0 165]
set_io_pin_constraint -pin_names [get_ports host_*] -region [edge_span right 0 165]
set_io_pin_constraint -pin_names [get_ports sq_*] -region [edge_span top 0 180]
set_io_pin_constraint -pin_names [get_ports {cpl_* r2t_*}] -region [edge_span top 180 247]
set_io_pin_constraint -pin_names [get_ports desc_*] -region [edge_span bottom 140 230]
set_io_pin_constraint -pin_names [get_ports {por_n rst_n scan_* bist_*}] -region [edge_span bottom 20 115]

# The clock enters mid-south, where the tree's root sits.
set clock_x [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 3.0
