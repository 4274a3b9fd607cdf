BUILD ?= build
SIGNOFF_CONFIG := signoff/ntrx.toml

.PHONY: all ci check-lock check-function model bench signoff clean

all: ci

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/virus.mk
include scripts/ir.mk
include model/model.mk
include scripts/checks.mk
include scripts/units.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
ci: check-function ci-flow bench-extra bench-earlier

check-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff/lock

# The function checks and the flow share the machine, each on four cores.
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*
