# THREADS
# Without limits the simulator takes every core. It also runs a control thread beside its
# workers and compiles in a child process, so THREADS=4 becomes 3 workers and 2 build
# threads, which peaked at 4 running threads.
SIM_THREADS = --threads $(shell expr $(THREADS) - 1 \| 1) --build-threads $(shell expr $(THREADS) / 2 \| 1)

# FOUR-STATE SIMULATION
# Registers and memories start at X. The cell models written from Liberty carry no time
# unit, so one is given for every file. The scan shift and reset checks both run here.
# usage: $(call sim_four_state,FILE_LIST,TOP,PLUSARGS)
sim_four_state = $(SIM) --timescale 1ns/1ps $(SIM_THREADS) -f $(1) --top $(2) $(3)
