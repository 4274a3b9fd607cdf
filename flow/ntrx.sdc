# MODE
# The layout flow runs in mode flow, which is func with the test controls left free, so
# that the scan enable and shift paths are repaired at the functional period too.
if {[info exists ::env(NTRX_MODE)]} {
  set mode $::env(NTRX_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift bist flow}} {
  error "NTRX_MODE must be func, shift, bist or flow, not $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set clock scan_clk
  set period 5000.0
} else {
  set clock core_clk
  set period 1000.0
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks $clock]
set_clock_uncertainty -hold 8.0 [get_clocks $clock]

# TEST CONTROLS
# Functional and BIST timing hold the scan enable low, so the scan muxes and the test enables
# of the clock gates pass functional data only.
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift timing holds the scan enable high, so every flop takes its scan input.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# Shift timing holds bist_en low. Functional timing leaves it free, so its path into the
# reset unit's input register is timed against the port budget.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_ports bist_en]
}
# BIST timing holds bist_en high, as it stays for the whole test.
if {$mode eq "bist"} {
  set_case_analysis 1 [get_ports bist_en]
}

# DERATES
# Every cell and net is 5% slower for late paths and 5% faster for early ones. The SRAM
# views exist only at the typical corner, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2500.0 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 2500.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
  # receive stream, west
  set rx_inputs [get_ports {rx_tvalid rx_tdata* rx_tkeep* rx_tlast rx_tuser*}]
  set_input_delay {*}$outside -max 350.0 $rx_inputs
  set_input_delay {*}$outside -min 0.0 $rx_inputs
  set_output_delay {*}$outside -max 300.0 [get_ports rx_tready]
  set_output_delay {*}$outside -min 0.0 [get_ports rx_tready]

  # host write master, east
  set host_inputs [get_ports {host_awready host_wready host_bvalid host_bid* host_bresp*}]
  set host_outputs [get_ports {host_awvalid host_awid* host_awaddr* host_awlen* host_awsize*
    host_awburst* host_wvalid host_wdata* host_wstrb* host_wlast host_bready}]
  set_input_delay {*}$outside -max 450.0 $host_inputs
  set_input_delay {*}$outside -min 0.0 $host_inputs
  set_output_delay {*}$outside -max 450.0 $host_outputs
  set_output_delay {*}$outside -min 0.0 $host_outputs

  # submission, record and R2T ports, north
  set north_inputs [get_ports {sq_ready cpl_ready r2t_ready}]
  set north_outputs [get_ports {sq_valid sq_data* sq_kind* sq_conn* sq_tag* cpl_valid cpl_data*
    r2t_valid r2t_data*}]
  set_input_delay {*}$outside -max 500.0 $north_inputs
  set_input_delay {*}$outside -min 0.0 $north_inputs
  set_output_delay {*}$outside -max 500.0 $north_outputs
  set_output_delay {*}$outside -min 0.0 $north_outputs

  # descriptor post, south
  set post_inputs [get_ports {desc_valid desc_data*}]
  set post_outputs [get_ports {desc_ready desc_space*}]
  set_input_delay {*}$outside -max 400.0 $post_inputs
  set_input_delay {*}$outside -min 0.0 $post_inputs
  set_output_delay {*}$outside -max 400.0 $post_outputs
  set_output_delay {*}$outside -min 0.0 $post_outputs

  # resets, scan and BIST, south
  set control_inputs [get_ports {por_n rst_n scan_en scan_in* bist_en}]
  set control_outputs [get_ports {scan_out* bist_done bist_fail}]
  set_input_delay {*}$outside -max 500.0 $control_inputs
  set_input_delay {*}$outside -min 0.0 $control_inputs
  set_output_delay {*}$outside -max 500.0 $control_outputs
  set_output_delay {*}$outside -min 0.0 $control_outputs
}
