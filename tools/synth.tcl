source flow/settings.tcl

set top $::env(NTRX_TOP)
set out $::env(NTRX_OUT)
file mkdir $out

# LIBRARIES
set_thread_count $::env(NTRX_THREADS)
read_liberty $slow_libs
set_dont_use $synthesis_dont_use
read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs]

# DESIGN
set parameters {}
foreach setting $::env(NTRX_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters $::env(NTRX_FILES)

# Registers keep their names, and constant or equal ones stay, so that the netlist pairs
# with the RTL register by register.
set_reset_inputs {por_n rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set ::env(NTRX_MODE) flow
read_sdc -read_dir /opt/signoff $::env(NTRX_SDC)

# BUILD
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
