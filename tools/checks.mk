# FOUR-STATE SIMULATION
# Registers and memories start at X. The cell models written from Liberty carry no time
# unit, so one is given for every file.
# usage: $(call sim_four_state,FILE_LIST,TOP,PLUSARGS)
sim_four_state = $(SIM) --timescale 1ns/1ps -f $(1) --top $(2) $(3)
