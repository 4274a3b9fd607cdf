# HAND-OFF VIEWS: EXPECTED LAYOUT TOOL WARNINGS
# Each pattern matches a warning that the views' sessions print by design. Any other warning
# or error in their logs fails make handoff.
#
# ORD-2011: fill and tap cells have a LEF view and no Liberty view, so linking the netlist
# for LVS reports them.
# STA-9716: the timing models carry no arc on the outputs that the interface holds constant
# (the constant outputs allowed in the sign-off configuration), and reading a model back
# reports them.
HANDOFF_KNOWN_WARNINGS := \[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ has no liberty cell|\[WARNING STA-9716\] .*/ntrx_[a-z]+_[A-Z]+\.lib line [0-9]+, pin (host_aw[a-z]+|r2t_data)\[[0-9]+\] of ntrx has no timing group
