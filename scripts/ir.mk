BUILD ?= build

# IR DROP REPORT
# The drop map of each rail at the virus power and at 1.25 times, and a table of the worst
# points, from the sign-off's voltage files and the final DEF. The folder's ir_report.rst and
# PNG maps are small enough to commit. The target fails when a rail is over 3% at 1.25 times.
IR_VOLTAGES ?= $(or $(SIGNOFF_OUT),$(BUILD)/signoff/full)/ir
IR_DEF ?= $(or $(FLOW),$(BUILD)/flow)/final.def
IR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
IR_LEFS ?= $(wildcard $(IR_PLATFORM)/lef/fakeram*.lef $(IR_PLATFORM)/lef/fakeregfile*.lef)
IR_REPORT ?= $(BUILD)/ir_report
IR_RUN ?=

IR_COMMAND = python3 scripts/ir_report.py --def $(1) --lef $(IR_LEFS) --out $(2) $(if $(IR_RUN),--run $(IR_RUN)) \
  --power VDD=$(3) --ground VSS=$(4)

.PHONY: ir-report ir-report-bad-inputs

ir-report:
	@mkdir -p $(IR_REPORT)
	@rm -f $(IR_REPORT)/ir_*.ppm $(IR_REPORT)/ir_*.png $(IR_REPORT)/ir_report.rst
	@status=0; \
	$(call IR_COMMAND,$(IR_DEF),$(IR_REPORT),$(IR_VDD),$(IR_VSS)) || status=1; \
	for map in $(IR_REPORT)/ir_*.ppm; do \
	  [ -e "$$map" ] || continue; \
	  convert "$$map" -strip PNG8:$${map%.ppm}.png && rm "$$map" || status=1; \
	done; \
	test -s $(IR_REPORT)/ir_report.rst || status=1; \
	exit $$status

# BAD INPUTS
# The report must fail on a missing voltage file, a cut one, a drop over the limit and a
# DEF without its components.
IR_BAD ?= $(IR_REPORT)_bad

define ir_expect_failure
	@if $(2) > $(IR_BAD)/$(1).log 2>&1; then echo "ir bad input $(1): the report passed"; exit 1; fi; \
	if grep -q '$(strip $(3))' $(IR_BAD)/$(1).log; then \
	  echo "ir bad input $(1): failed as it should: $$(grep -m1 '$(strip $(3))' $(IR_BAD)/$(1).log)"; \
	else echo "ir bad input $(1): failed without '$(strip $(3))', see $(IR_BAD)/$(1).log"; exit 1; fi
endef

IR_VDD = $(IR_VOLTAGES)/VDD.voltage.csv
IR_VSS = $(IR_VOLTAGES)/VSS.voltage.csv

ir-report-bad-inputs:
	@mkdir -p $(IR_BAD)
	head -n 1000 $(IR_VDD) | sed '$$ s/,[^,]*$$//' > $(IR_BAD)/cut.csv
	awk -F, -v OFS=, 'NR == 500 { $$6 = 0.678 } NR <= 1000' $(IR_VDD) > $(IR_BAD)/over.csv
	head -c 100000 $(IR_DEF) > $(IR_BAD)/cut.def
	$(call ir_expect_failure,missing,$(call IR_COMMAND,$(IR_DEF),$(IR_BAD)/out,$(IR_BAD)/none.csv,$(IR_VSS)),cannot read)
	$(call ir_expect_failure,cut,$(call IR_COMMAND,$(IR_DEF),$(IR_BAD)/out,$(IR_BAD)/cut.csv,$(IR_VSS)),unreadable line)
	$(call ir_expect_failure,over,$(call IR_COMMAND,$(IR_DEF),$(IR_BAD)/out,$(IR_BAD)/over.csv,$(IR_VSS)),VDD over 3%)
	$(call ir_expect_failure,cut_def,$(call IR_COMMAND,$(IR_BAD)/cut.def,$(IR_BAD)/out,$(IR_VDD),$(IR_VSS)),has no COMPONENTS)
	@echo "ir bad inputs: the report failed on each"
