# The tool's repair buffers resets, SRAM inputs and wires over macros against crosstalk when
# no sign-off aim is set, which no limit of this block asks for. Port buffers stay, because
# sign-off wants one between every switching port and its logic.
proc tool_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

# Hold repair pads only the ends that miss the margin, not those that already meet it.
set hold_repair_options {-hold_missed_only}
