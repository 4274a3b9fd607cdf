# ECO REPAIR
# Setup is repaired to this margin (ps) in the ECO rounds. The sign-off timer read the
# release layout 3 ps above the layout tool, and the margin leaves room for the copied
# cones, whose wires are new.
set eco_setup_margin 15.0

# LAYOUT TOOL
# Settings of the layout tool beyond OpenROAD's for the ECO rounds, named by
# NTRX_ECO_PNR_SETTINGS.
proc eco_settings {} {}
if {[info exists ::env(NTRX_ECO_PNR_SETTINGS)] && $::env(NTRX_ECO_PNR_SETTINGS) ne ""} {
  source $::env(NTRX_ECO_PNR_SETTINGS)
}
