# PLATFORM
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

proc corner_libs {corner} {
  global lib_dir macro_masters
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAM views are typical only and go last, because the first file sets the units.
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# SYNTHESIS
# Flops without a scan twin are barred, and the scan flops go in by swap after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set synthesis_dont_use [concat $dont_use_cells {SDF*}]
set slvt_share_max 0.25

# FLOORPLAN
# The plan's core is 247 x 165 um. Macro and pin coordinates below are given on it and
# scale with the real core.
set plan_core {247.0 165.0}
set core_aspect 1.5
set core_utilization 0.52
set core_margin 2.16

# The core fixed at RTL freeze (commit 306493b), sized as above from its synthesized cells.
set frozen_core {270.540 180.360}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_only_layers {M8 M9}

# POWER GRID
# Bumps stand on a 50 um lattice centred on the die with a half-pitch offset, VDD and VSS
# alternating like a checkerboard.
set bump_pitch 50.0
set bump_pad 16.0

proc bump_sites {die_width die_height} {
  global bump_pitch
  foreach {axis size} [list x $die_width y $die_height] {
    set positions($axis) {}
    set size [expr {double($size)}]
    for {set step 0} {($step + 0.5) * $bump_pitch < $size / 2} {incr step} {
      lappend positions($axis) [expr {$size / 2 - ($step + 0.5) * $bump_pitch}]
      lappend positions($axis) [expr {$size / 2 + ($step + 0.5) * $bump_pitch}]
    }
    set positions($axis) [lsort -real $positions($axis)]
  }
  set sites {}
  set column 0
  foreach x $positions(x) {
    set row 0
    foreach y $positions(y) {
      lappend sites [list $x $y [expr {($column + $row) % 2 ? "VSS" : "VDD"}]]
      incr row
    }
    incr column
  }
  return $sites
}

# SCAN
set scan_chains 16
set scan_swap {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# PLACEMENT
set place_density 0.58
set sram_clock_buffer BUFx8_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# CLOCK TREE
# SRAM clock pins run ahead of the registers' mean arrival at SS by these leads (ps), which
# pay for most of the 50 ps of hold that SRAM inputs need. The grant register files run
# behind instead, because their read enable ends the grant loop's longest path and their
# read data goes straight into registers.
set sram_clock_lead {
  fakeram7_64x256     40.0
  fakeram_256x64      40.0
  fakeram_256x128     40.0
  fakeregfile_128x64 -30.0
}
set sram_clock_tap_reach 80.0

# TIMING REPAIR
# Hold is repaired to this margin (ps) at FF in every stage. The sign-off's extraction reads
# hold about 2 ps below the layout tool's, and a block read flat into the DPU top loses
# another 4 to 6 ps to the top's clock, so the block keeps 6 ps of its own at sign-off.
set hold_margin 9.0

# LAYOUT TOOL
# The layout tool may add settings of its own beyond OpenROAD's, named by NTRX_PNR_SETTINGS.
# Every layout stage calls tool_settings once the design and constraints are read.
set hold_repair_options {}
proc tool_settings {} {}
if {[info exists ::env(NTRX_PNR_SETTINGS)] && $::env(NTRX_PNR_SETTINGS) ne ""} {
  source $::env(NTRX_PNR_SETTINGS)
}
