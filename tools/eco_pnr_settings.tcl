# The ECO rounds' timing repair stops early where a step costs more area than its slack is
# worth, which leaves copied cones short of the clock. The few cells of an ECO may cost area.
proc eco_settings {} {
  set_opt_config -area_per_period 20
}
