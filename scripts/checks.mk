include tools/checks.mk

BUILD ?= build
FLOW ?= $(BUILD)/flow
THREADS ?= 4

# INPUTS
# The placed design by default. CHECK_STAGE=final reads the final layout, and CHECK_SPEF
# gives its extracted parasitics to the clock check.
CHECK_STAGE ?= placed
CHECK_NETLIST ?= $(FLOW)/$(CHECK_STAGE).v
CHECK_LAYOUT ?= $(FLOW)/$(CHECK_STAGE).odb
CHECK_CHAINS ?= $(FLOW)/scan_chains.txt
CHECK_SPEF ?=
CHECKS ?= $(BUILD)/checks
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

CHECK_MODES := func shift bist
CHECK_CORNERS := TT SS FF
CHECK_MODELS := tb/models/ntrx_sram_fault.sv \
  $(filter-out tb/models/ntrx_sram_fault.sv,$(sort $(wildcard tb/models/*.sv)))
CHECK_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

.PHONY: own-checks check-scan check-reset-x check-reset-x-rtl check-slvt check-utilization \
  check-clocks own-checks-bad-inputs record-pictures

own-checks: check-scan check-reset-x check-slvt check-utilization check-clocks

# One check: its output goes to $(CHECKS)/NAME.log, and the lines matching the pattern are
# shown. Only exit status 0 together with a passing line counts.
define own_check
	@mkdir -p $(CHECKS)
	@( $(2) ) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '$(strip $(3))' $(CHECKS)/$(1).log || tail -5 $(CHECKS)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q -E '$(strip $(4))' $(CHECKS)/$(1).log; then \
	  echo "$(1) failed, see $(CHECKS)/$(1).log"; exit 1; fi
endef

# CELL MODELS
# Simulation models of every standard cell, written from the typical Liberty files. The
# clock gate has no function there and comes from the testbench models.
$(CHECKS)/cells.v: $(CHECK_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# CLOCK GATES
# Repair resizes the clock gates and changes their threshold, and every size and threshold
# has the pins of ICGx1_ASAP7_75t_R, so each one in the netlist gets a copy of its model.
CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv

$(eval $(call content_stamp,$(CHECKS)/clock_gates.hash,,$(CHECK_NETLIST) $(CLOCK_GATE_MODEL)))

$(CHECKS)/clock_gates.v: $(CHECKS)/clock_gates.hash
	@mkdir -p $(@D)
	@grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(CHECK_NETLIST) | sort -u | grep -v -x ' *ICGx1_ASAP7_75t_R' \
	  | while read master; do sed "s/^module ICGx1_ASAP7_75t_R /module $$master /" $(CLOCK_GATE_MODEL); done > $@

# SCAN SHIFT
SCAN_DIR = $(CHECKS)/scan

check-scan: $(CHECK_NETLIST) $(CHECKS)/cells.v $(CHECKS)/clock_gates.v
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(CHECKS)/cells.v $(CHECKS)/clock_gates.v $(CHECK_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv \
	  > $(SCAN_DIR)/netlist.f
	$(call own_check,check_scan, \
	  python3 scripts/scan_chains.py $(CHECK_CHAINS) $(SCAN_DIR)/lengths.txt \
	  && $(call sim_four_state,$(SCAN_DIR)/netlist.f,scan_shift_tb,+lengths=$(SCAN_DIR)/lengths.txt), \
	  ^(scan chains|scan shift: chain|SCAN SHIFT),^SCAN SHIFT PASS)

# RESET FROM X
# Three runs, each from X: por_n alone, rst_n alone after a power-on reset, and both.
RESET_X_DIR = $(CHECKS)/reset_x

define reset_x_runs
	for sequence in por rst both; do \
	  $(call sim_four_state,$(1),reset_x_tb,+sequence=$$sequence) > $(RESET_X_DIR)/$(2)_$$sequence.log 2>&1; \
	  status=$$?; \
	  grep -E '^(reset x|RESET X)' $(RESET_X_DIR)/$(2)_$$sequence.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(RESET_X_DIR)/$(2)_$$sequence.log; then \
	    echo "reset x: sequence $$sequence failed, see $(RESET_X_DIR)/$(2)_$$sequence.log"; failed=1; fi; \
	done; test -z "$$failed" && echo "reset x: all sequences passed"
endef

check-reset-x: $(CHECK_NETLIST) $(CHECKS)/cells.v $(CHECKS)/clock_gates.v
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(CHECKS)/cells.v $(CHECKS)/clock_gates.v $(CHECK_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.sv \
	  > $(RESET_X_DIR)/netlist.f
	$(call own_check,check_reset_x,$(call reset_x_runs,$(RESET_X_DIR)/netlist.f,netlist), \
	  ^(reset x|RESET X),^reset x: all sequences passed)

check-reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)
	@test -n "$(NTRX_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	@printf '%s\n' $(CHECK_MODELS) $(NTRX_FILES) scripts/reset_x_tb.sv > $(RESET_X_DIR)/rtl.f
	$(call own_check,check_reset_x_rtl,$(call reset_x_runs,$(RESET_X_DIR)/rtl.f,rtl), \
	  ^(reset x|RESET X),^reset x: all sequences passed)

# SLVT SHARE
check-slvt:
	$(call own_check,check_slvt,python3 scripts/slvt_share.py $(CHECK_NETLIST),^check slvt,^check slvt: passed)

# UTILIZATION
check-utilization:
	$(call own_check,check_utilization,CHECK_LAYOUT=$(CHECK_LAYOUT) $(PNR) scripts/utilization.tcl, \
	  check utilization,^check utilization: passed)

# CLOCK TREE
# Every mode at every corner. A layout without a tree fails in the first run.
define clock_runs
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS)/clocks_$${mode}_$$corner.log; \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) NTRX_MODE=$$mode CHECK_CORNER=$$corner \
	    $(PNR) scripts/clock_tree.tcl > $$log 2>&1; status=$$?; \
	  grep "check clocks $$mode $$corner" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check clocks $$mode $$corner: passed" $$log; then exit 1; fi; \
	done; done; echo "check clocks: all modes and corners passed"
endef

check-clocks:
	$(call own_check,check_clocks,$(clock_runs),check clocks,^check clocks: all modes and corners passed)

# BAD INPUTS
# Each check must fail on an input made bad on purpose, with its own reason. The scan case
# cuts chain 5 and turns the last inverter of another chain into a buffer. A layout with a clock
# tree, given as CHECK_TREE_DEF, adds a case where one leaf buffer becomes a delay cell.
BAD_DIR = $(CHECKS)/bad
CHECK_TREE_DEF ?=
# The weak buffer is the first leaf buffer that drives register clock pins, not a gate.
WEAK_BUFFER_SEARCH = /^ *- clknet_leaf_/ { net = $$2 } net && / CLK \)/ && !/icg/ { sub(/clknet/, "clkbuf", net); print net; exit } / ;$$/ { net = "" }
CHECK_WEAK_BUFFER ?= $(shell awk '$(WEAK_BUFFER_SEARCH)' $(CHECK_TREE_DEF) 2>/dev/null)
# The inverter case takes the first chain of odd length, the only ones that end in one.
CHECK_INVERTED_CHAIN ?= $(shell awk '/^chain / && $$5 % 2 && $$2 != 5 { print $$2; exit }' $(CHECK_CHAINS) 2>/dev/null)
CHECK_SCAN_INVERTER ?= scan_out_inverter_$(CHECK_INVERTED_CHAIN)

define expect_failure
	@mkdir -p $(BAD_DIR)
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then echo "bad input $(1): the check passed"; exit 1; fi; \
	if grep -q -E '$(strip $(3))' $(BAD_DIR)/$(1).log; then \
	  echo "bad input $(1): failed as it should: $$(grep -m1 -E '$(strip $(3))' $(BAD_DIR)/$(1).log)"; \
	else echo "bad input $(1): failed without '$(strip $(3))', see $(BAD_DIR)/$(1).log"; exit 1; fi
endef

BAD_MAKE = $(MAKE) --no-print-directory CHECKS=$(BAD_DIR)/$(1)

own-checks-bad-inputs:
	@mkdir -p $(BAD_DIR)
	python3 scripts/bad_input.py $(CHECK_NETLIST) $(BAD_DIR)/scan_cut.v cut-scan --chains $(CHECK_CHAINS) \
	  --chain 5 --position 600
	python3 scripts/bad_input.py $(BAD_DIR)/scan_cut.v $(BAD_DIR)/scan_cut.v swap-master \
	  --instance $(CHECK_SCAN_INVERTER) --master BUFx2_ASAP7_75t_R
	python3 scripts/bad_input.py $(CHECK_CHAINS) $(BAD_DIR)/chains_short.txt drop-chain --chain 15
	python3 scripts/bad_input.py $(CHECK_NETLIST) $(BAD_DIR)/reset_lost.v drop-reset --port desc_ready
	python3 scripts/bad_input.py $(CHECK_NETLIST) $(BAD_DIR)/all_slvt.v all-slvt
	python3 scripts/bad_input.py $(basename $(CHECK_LAYOUT)).def $(BAD_DIR)/core_small.def shrink-core
	@echo "module ntrx; endmodule" > $(BAD_DIR)/empty.v
	@head -c 100000 $(basename $(CHECK_LAYOUT)).def > $(BAD_DIR)/truncated.def
	$(call expect_failure,scan_cut,$(call BAD_MAKE,scan_cut) check-scan CHECK_NETLIST=$(BAD_DIR)/scan_cut.v, \
	  SCAN SHIFT FAIL: 2 of 16)
	@grep -E '^scan shift: chain (5 .*marker after -1|$(CHECK_INVERTED_CHAIN) .*every bit inverted)' $(BAD_DIR)/scan_cut.log \
	  | wc -l | grep -q '^2$$' || { echo "bad input scan_cut: chains $(CHECK_INVERTED_CHAIN) and 5 did not fail as they should"; exit 1; }
	$(call expect_failure,chains_short,$(call BAD_MAKE,scan_cut) check-scan CHECK_CHAINS=$(BAD_DIR)/chains_short.txt \
	  CHECK_NETLIST=$(BAD_DIR)/scan_cut.v,15 chains. planned 16)
	$(call expect_failure,chains_missing,$(call BAD_MAKE,scan_cut) check-scan CHECK_CHAINS=$(BAD_DIR)/none.txt \
	  CHECK_NETLIST=$(BAD_DIR)/scan_cut.v,cannot read)
	$(call expect_failure,reset_lost,$(call BAD_MAKE,reset_lost) check-reset-x CHECK_NETLIST=$(BAD_DIR)/reset_lost.v, \
	  desc_ready unknown)
	$(call expect_failure,all_slvt,$(call BAD_MAKE,slvt) check-slvt CHECK_NETLIST=$(BAD_DIR)/all_slvt.v,is over 25%)
	$(call expect_failure,no_cells,$(call BAD_MAKE,slvt) check-slvt CHECK_NETLIST=$(BAD_DIR)/empty.v,no standard cell)
	$(call expect_failure,core_small,$(call BAD_MAKE,utilization) check-utilization \
	  CHECK_LAYOUT=$(BAD_DIR)/core_small.def,is over 70%)
	$(call expect_failure,truncated,$(call BAD_MAKE,utilization) check-utilization CHECK_LAYOUT=$(BAD_DIR)/truncated.def, \
	  check_utilization failed)
	$(call expect_failure,no_tree,$(call BAD_MAKE,clocks) check-clocks CHECK_LAYOUT=$(FLOW)/placed.odb,no clock tree)
	$(if $(CHECK_TREE_DEF), \
	  python3 scripts/bad_input.py $(CHECK_TREE_DEF) $(BAD_DIR)/weak_buffer.def swap-master \
	  --instance $(CHECK_WEAK_BUFFER) --master HB1xp67_ASAP7_75t_R)
	$(if $(CHECK_TREE_DEF),$(call expect_failure,weak_buffer,$(call BAD_MAKE,clocks) check-clocks \
	  CHECK_LAYOUT=$(BAD_DIR)/weak_buffer.def,clock pins over))
	@echo "bad inputs: every check failed as it should"

# SIGN-OFF
# The sign-off command on the layout, then the own checks on the routed netlist with its
# extracted parasitics, then the hand-off views. All run even when one fails.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_FLAGS ?=

.PHONY: signoff

signoff: $(FLOW)/final.gds $(FLOW)/bump_sources.toml
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) -D bumps=$(FLOW)/bump_sources.toml -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final CHECK_SPEF=$(FLOW)/eco.spef || status=1; \
	$(MAKE) --no-print-directory handoff SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# PICTURES FOR THE RECORDS
# Small copies of the layout and congestion pictures, and the drop map of each supply net
# from the sign-off's voltage files (red at the 2.4% limit), into $(RECORD_PICTURES).
RECORD_PICTURES ?= $(BUILD)/pictures
RECORD_NAME ?= layout

record-pictures: $(FLOW)/routed.png $(FLOW)/congestion.png
	@mkdir -p $(RECORD_PICTURES)
	convert $(FLOW)/routed.png -strip -resize 900x -colors 64 PNG8:$(RECORD_PICTURES)/$(RECORD_NAME)_routed.png
	convert $(FLOW)/congestion.png -strip -resize 700x -colors 32 PNG8:$(RECORD_PICTURES)/$(RECORD_NAME)_congestion.png
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(RECORD_PICTURES)/$(RECORD_NAME)_ir_vdd.ppm
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(RECORD_PICTURES)/$(RECORD_NAME)_ir_vss.ppm --ground
	for net in vdd vss; do \
	  convert $(RECORD_PICTURES)/$(RECORD_NAME)_ir_$$net.ppm -strip $(RECORD_PICTURES)/$(RECORD_NAME)_ir_$$net.png || exit 1; \
	done
