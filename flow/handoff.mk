include tools/handoff.mk

# HAND-OFF VIEWS
# Every view of the signed-off layout in $(FLOW), with the parasitics from the sign-off's
# output folder, written to $(HANDOFF) and read back as it is built.
HANDOFF ?= $(BUILD)/handoff
SIGNOFF_OUT ?= $(BUILD)/signoff/full
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := SS TT FF
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
HANDOFF_COMMON := flow/settings.tcl flow/handoff_libraries.tcl

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/ntrx_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/ntrx_$(corner).spef.gz)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/ntrx_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/ntrx.gds $(HANDOFF)/ntrx.v $(HANDOFF)/ntrx_pg.v $(HANDOFF)/ntrx.lef \
  $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty HANDOFF_LAYOUT=$(FLOW)/final.odb
HANDOFF_SOURCES := $(FLOW)/final.odb $(FLOW)/final.gds $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef)
HANDOFF_STAMP := $(HANDOFF_WORK)/sources.sha256

.PHONY: handoff handoff-sources

handoff: $(HANDOFF)/summary.txt
	@cat $<

# One step: its log goes to $(HANDOFF_WORK)/NAME.log. A failed run, or any warning or error
# in the log that tools/handoff.mk does not expect, removes the target and stops.
define handoff_step
	@mkdir -p $(HANDOFF_WORK) $(@D)
	@{ $(2); } > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -20 $(HANDOFF_WORK)/$(1).log; \
	  echo "handoff $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; fi; \
	if grep -E -i 'warning|error' $(HANDOFF_WORK)/$(1).log | grep -v -E '$(HANDOFF_KNOWN_WARNINGS)'; then \
	  rm -f $@; echo "handoff $(1): unexpected warnings or errors above, see $(HANDOFF_WORK)/$(1).log"; exit 1; fi; \
	grep -E '^handoff' $(HANDOFF_WORK)/$(1).log || true
endef

# SIGNED-OFF INPUTS
# The layout and parasitics are never prerequisites, so that make handoff can never rebuild
# the layout it hands off. Their checksums stand in for them, and change only when they do.
handoff-sources:
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(HANDOFF_SOURCES); do test -r $$file || { echo "handoff: cannot read $$file"; exit 1; }; done
	@sha256sum $(HANDOFF_SOURCES) > $(HANDOFF_STAMP).new
	@if cmp -s $(HANDOFF_STAMP).new $(HANDOFF_STAMP); then rm $(HANDOFF_STAMP).new; else mv $(HANDOFF_STAMP).new $(HANDOFF_STAMP); fi

$(HANDOFF_STAMP): handoff-sources

# CLOCK GATE VIEWS
# Run-time copies of the kit's sequential libraries without the when condition on the clock
# gates' GCLK arc (see flow/handoff_libraries.tcl).
$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "handoff: no clock gate condition in $<"; exit 1; }
	sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# GDS
$(HANDOFF)/ntrx.gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(FLOW)/final.gds $@

# NETLISTS AND ABSTRACT
$(HANDOFF)/ntrx.v $(HANDOFF)/ntrx_pg.v $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/straps.txt \
  $(HANDOFF_WORK)/layout.txt &: $(HANDOFF_STAMP) flow/handoff_layout.tcl $(HANDOFF_COMMON)
	$(call handoff_step,layout,$(HANDOFF_ENV) $(PNR) flow/handoff_layout.tcl)

$(HANDOFF)/ntrx.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/straps.txt scripts/handoff_lef.py
	$(call handoff_step,lef,python3 scripts/handoff_lef.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/straps.txt $@)

# PARASITICS
# The sign-off's own extraction, one file for each corner that it times.
$(HANDOFF)/spef/ntrx_%.spef.gz: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	gzip -c -6 $(SIGNOFF_OUT)/parasitics/$*.spef > $@.part && mv $@.part $@

# CONSTRAINTS AND TIMING MODELS
# A reference session for each mode and corner reads the sign-off constraints on the routed
# layout. The standalone file of each mode is written from the three corners, and each model
# is written from it on the netlist and the parasitics of the hand-off, once its port slacks
# equal the reference's.
define handoff_corner_rules
$(HANDOFF_WORK)/reference_$(1)_$(2).sdc: $(HANDOFF)/ntrx.v $(HANDOFF)/spef/ntrx_$(2).spef.gz flow/ntrx.sdc \
  flow/handoff_reference.tcl $(HANDOFF_COMMON) $(HANDOFF_SEQ_LIBS)
	$$(call handoff_step,reference_$(1)_$(2),$(HANDOFF_ENV) NTRX_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/ntrx_$(2).spef.gz $(PNR) flow/handoff_reference.tcl)

$(HANDOFF)/lib/ntrx_$(1)_$(2).lib: $(HANDOFF)/sdc/ntrx_$(1).sdc $(HANDOFF)/ntrx.v $(HANDOFF_WORK)/layout.txt \
  $(HANDOFF)/spef/ntrx_$(2).spef.gz flow/handoff_model.tcl $(HANDOFF_COMMON) $(HANDOFF_SEQ_LIBS)
	$$(call handoff_step,model_$(1)_$(2),$(HANDOFF_ENV) NTRX_MODE=$(1) HANDOFF_CORNER=$(2) $(PNR) flow/handoff_model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_corner_rules,$(mode),$(corner)))))

$(HANDOFF)/sdc/ntrx_%.sdc: scripts/handoff_sdc.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reference_%_$(corner).sdc)
	$(call handoff_step,sdc_$*,python3 scripts/handoff_sdc.py $* $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	  $(addprefix $(HANDOFF_WORK)/reference_$*_$(corner).,sdc arrivals slacks slacks_without_credit)))

# READ BACK
$(HANDOFF_WORK)/readback_lef.txt: $(HANDOFF)/ntrx.lef $(HANDOFF_STAMP) flow/handoff_readback.tcl $(HANDOFF_COMMON)
	$(call handoff_step,readback,$(HANDOFF_ENV) $(PNR) flow/handoff_readback.tcl)

$(HANDOFF_WORK)/readback_ntrx_%.txt: $(HANDOFF)/lib/ntrx_%.lib flow/handoff_liberty.tcl
	$(call handoff_step,liberty_$*,$(HANDOFF_ENV) HANDOFF_LIB=$< $(PNR) flow/handoff_liberty.tcl)

$(HANDOFF_WORK)/readback_netlist.txt: $(HANDOFF)/ntrx_pg.v $(HANDOFF_WORK)/layout.txt flow/handoff_netlist.tcl \
  $(HANDOFF_COMMON) $(HANDOFF_SEQ_LIBS)
	$(call handoff_step,netlist,$(HANDOFF_ENV) $(PNR) flow/handoff_netlist.tcl)

# CORNERS OF THE TIMING MODELS
# Each model is written in a session of its own corner. A session with several corners loaded
# gives the fast model the slow clock-to-output, which would hide hold misses at the top, so
# every delay arc must shrink from SS to TT to FF.
HANDOFF_CORNER_ARGS = $(foreach mode,$(HANDOFF_MODES),--mode $(mode) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/ntrx_$(mode)_$(corner).lib))

$(HANDOFF_WORK)/corners.txt: $(HANDOFF_LIBS) scripts/handoff_corners.py
	$(call handoff_step,corners,python3 scripts/handoff_corners.py $@ $(call HANDOFF_CORNER_ARGS,$(HANDOFF)/lib))

# SUMMARY
$(HANDOFF)/summary.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/readback_lef.txt $(HANDOFF_WORK)/readback_netlist.txt \
  $(patsubst $(HANDOFF)/lib/%.lib,$(HANDOFF_WORK)/readback_%.txt,$(HANDOFF_LIBS)) $(HANDOFF_WORK)/corners.txt \
  scripts/handoff_summary.py
	$(call handoff_step,summary,python3 scripts/handoff_summary.py $(HANDOFF) $(FLOW)/final.gds)

# BAD INPUTS
# Each read-back check must fail on a view spoiled on purpose, for its own reason: a pin
# moved by 0.1 um in the abstract, one port delay 1 ps off in the constraints, a supply pin
# on the wrong rail in the LVS netlist, a loaded net missing from the parasitics, a fast
# model that holds the slow corner's delays, and a GDS that is not the signed-off one.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

define handoff_expect_failure
	@if { $(2); } > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "handoff bad input $(1): the check passed"; exit 1; fi; \
	if grep -q -E '$(strip $(3))' $(HANDOFF_BAD)/$(1).log; then \
	  echo "handoff bad input $(1): failed as it should: $$(grep -m1 -E '$(strip $(3))' $(HANDOFF_BAD)/$(1).log)"; \
	else echo "handoff bad input $(1): failed without '$(strip $(3))', see $(HANDOFF_BAD)/$(1).log"; exit 1; fi
endef

# A copy of the hand-off folder whose views are links, so that a spoiled view replaces one
# link. A case that runs a model session gets a folder of its own for the model.
define handoff_bad_copy
	rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)/work $(HANDOFF_BAD)/$(1)/sdc $(HANDOFF_BAD)/$(1)/spef
	for view in ntrx.v ntrx_pg.v ntrx.lef lib; do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD)/$(1)/$$view; done
	for view in $(notdir $(HANDOFF_SDCS)); do ln -s $(abspath $(HANDOFF))/sdc/$$view $(HANDOFF_BAD)/$(1)/sdc/$$view; done
	for view in $(notdir $(HANDOFF_SPEFS)); do ln -s $(abspath $(HANDOFF))/spef/$$view $(HANDOFF_BAD)/$(1)/spef/$$view; done
	cp $(HANDOFF_WORK)/layout.txt $(HANDOFF_WORK)/reference_func_SS.slacks $(HANDOFF_BAD)/$(1)/work/
endef

HANDOFF_BAD_ENV = HANDOFF=$(HANDOFF_BAD)/$(1) HANDOFF_WORK=$(HANDOFF_BAD)/$(1)/work HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty HANDOFF_LAYOUT=$(FLOW)/final.odb

.PHONY: handoff-bad-inputs

handoff-bad-inputs: $(HANDOFF)/summary.txt
	@mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_copy,pin)
	rm $(HANDOFF_BAD)/pin/ntrx.lef
	awk '/^  PIN bist_done/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 0.1; $$4 += 0.1; moved = 0 } { print }' \
	  $(HANDOFF)/ntrx.lef > $(HANDOFF_BAD)/pin/ntrx.lef
	$(call handoff_expect_failure,pin,$(call HANDOFF_BAD_ENV,pin) $(PNR) flow/handoff_readback.tcl, \
	  pin bist_done is .* in the abstract)
	$(call handoff_bad_copy,delay)
	rm $(HANDOFF_BAD)/delay/sdc/ntrx_func.sdc $(HANDOFF_BAD)/delay/lib && mkdir $(HANDOFF_BAD)/delay/lib
	awk '/^  SS / { corner = 1 } corner && /set_input_delay/ && !done { $$2 += 1; done = 1 } { print }' \
	  $(HANDOFF)/sdc/ntrx_func.sdc > $(HANDOFF_BAD)/delay/sdc/ntrx_func.sdc
	$(call handoff_expect_failure,delay,$(call HANDOFF_BAD_ENV,delay) NTRX_MODE=func HANDOFF_CORNER=SS \
	  $(PNR) flow/handoff_model.tcl,port slacks differ from the sign-off constraints)
	$(call handoff_bad_copy,rail)
	rm $(HANDOFF_BAD)/rail/ntrx_pg.v
	sed -e '0,/\.VDD(VDD)/s//.VDD(VSS)/' $(HANDOFF)/ntrx_pg.v > $(HANDOFF_BAD)/rail/ntrx_pg.v
	$(call handoff_expect_failure,rail,$(call HANDOFF_BAD_ENV,rail) $(PNR) flow/handoff_netlist.tcl,is not on VDD)
	$(call handoff_bad_copy,parasitics)
	rm $(HANDOFF_BAD)/parasitics/spef/ntrx_SS.spef.gz $(HANDOFF_BAD)/parasitics/lib && mkdir $(HANDOFF_BAD)/parasitics/lib
	gzip -dc $(HANDOFF)/spef/ntrx_SS.spef.gz | awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  | gzip -1 > $(HANDOFF_BAD)/parasitics/spef/ntrx_SS.spef.gz
	$(call handoff_expect_failure,parasitics,$(call HANDOFF_BAD_ENV,parasitics) NTRX_MODE=func HANDOFF_CORNER=SS \
	  $(PNR) flow/handoff_model.tcl,loaded drivers without parasitics)
	$(call handoff_bad_copy,corners)
	rm $(HANDOFF_BAD)/corners/lib && mkdir $(HANDOFF_BAD)/corners/lib
	for lib in $(notdir $(HANDOFF_LIBS)); do ln -s $(abspath $(HANDOFF))/lib/$$lib $(HANDOFF_BAD)/corners/lib/$$lib; done
	rm $(HANDOFF_BAD)/corners/lib/ntrx_func_FF.lib
	sed -e 's/^library *( *ntrx_func_SS *)/library(ntrx_func_FF)/' $(HANDOFF)/lib/ntrx_func_SS.lib \
	  > $(HANDOFF_BAD)/corners/lib/ntrx_func_FF.lib
	$(call handoff_expect_failure,corners,python3 scripts/handoff_corners.py $(HANDOFF_BAD)/corners/work/corners.txt \
	  $(call HANDOFF_CORNER_ARGS,$(HANDOFF_BAD)/corners/lib),of the FF model are not faster than TT)
	$(call handoff_expect_failure,gds,python3 scripts/handoff_summary.py $(HANDOFF) $(FLOW)/final.def, \
	  ntrx.gds differs from the signed-off GDS)
	@echo "handoff bad inputs: every check failed as it should"
