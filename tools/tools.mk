# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# LAYOUT
# The layout tool takes OpenROAD's commands, so every script in flow/ runs on either.
PNR = laypnr -exit

# EQUIVALENCE
# usage: $(EQUIV) FOLDER NETLIST STAGES
EQUIV = bash tools/eqcheck.sh

# SIMULATION
SIM = poppy sim

# LAYOUT SETTINGS BEYOND OPENROAD'S
export NTRX_PNR_SETTINGS ?= tools/pnr_settings.tcl
