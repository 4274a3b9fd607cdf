FLOW ?= $(BUILD)/flow
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/ntrx.toml
THREADS ?= 4
NTRX_PARAMETERS ?=

NTRX_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
NTRX_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export NTRX_TOP NTRX_FILES NTRX_PARAMETERS
export NTRX_THREADS := $(THREADS)
export NTRX_OUT := $(FLOW)

FLOW_SCRIPTS := flow/settings.tcl flow/ntrx.sdc
MODES := func shift bist

# One stage: its log goes to $(FLOW)/NAME.log and its time to $(FLOW)/times.txt. A stage that
# fails removes its target, so that a failed check never stands as done.
define stage
	@mkdir -p $(FLOW)
	@start=$$(date +%s%N); \
	{ $(2); } > $(FLOW)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s%N); \
	sed -i '/^$(1) /d' $(FLOW)/times.txt 2>/dev/null; \
	awk -v name=$(1) -v ns=$$((end - start)) 'BEGIN { printf "%s %.1f s\n", name, ns / 1e9 }' >> $(FLOW)/times.txt; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -30 $(FLOW)/$(1).log; echo "$(1) failed, see $(FLOW)/$(1).log"; exit 1; fi; \
	grep -E '$(3)' $(FLOW)/$(1).log || true
endef

.PHONY: synth floorplan place timing check-placed check-floorplan early equiv-place \
	ci-flow picture bump-sources

# SYNTHESIS
synth: $(FLOW)/synth.v

$(FLOW)/synth.v: $(DESIGN_JSON) $(NTRX_FILES) $(FLOW_SCRIPTS) tools/synth.tcl flow/cell_count.tcl
	@test -n "$(NTRX_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stage,synth,NTRX_SDC=flow/ntrx.sdc $(SYNTH) && tclsh flow/cell_count.tcl $@ $(FLOW)/synth_count.txt,^cell count)

# FLOORPLAN, SCAN SWAP AND POWER GRID
floorplan: $(FLOW)/pdn.odb

$(FLOW)/floorplan.odb: $(FLOW)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_SCRIPTS)
	$(call stage,floorplan,$(PNR) flow/floorplan.tcl,^floorplan:)

$(FLOW)/scan_swap.odb: $(FLOW)/floorplan.odb flow/scan_swap.tcl
	$(call stage,scan_swap,$(PNR) flow/scan_swap.tcl,^scan swap:)

$(FLOW)/pdn.odb: $(FLOW)/scan_swap.odb flow/pdn.tcl
	$(call stage,pdn,$(PNR) flow/pdn.tcl,^pdn:)

# PLACEMENT
place: $(FLOW)/placed.def

$(FLOW)/placed.def: $(FLOW)/pdn.odb flow/place.tcl flow/sram_clock_buffers.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS)
	$(call stage,place,$(PNR) flow/place.tcl && tclsh flow/cell_count.tcl $(FLOW)/placed.v $(FLOW)/placed_count.txt,^(sram clock|scan stitch|cell count))

# CHECKS OF THE PLACED DESIGN
timing: $(foreach mode,$(MODES) flow,timing-$(mode))

timing-%: $(FLOW)/placed.def flow/report_timing.tcl
	$(call stage,timing_$*,NTRX_MODE=$* $(PNR) flow/report_timing.tcl,^timing)

check-placed: $(FLOW)/placed.def flow/check_placed.tcl
	$(call stage,check_placed,$(PNR) flow/check_placed.tcl,^check placed:)

check-floorplan: $(FLOW)/placed.def scripts/check_floorplan.tcl
	$(call stage,check_floorplan,$(PNR) scripts/check_floorplan.tcl,^check floorplan)

early: $(FLOW)/placed.def
	$(call stage,early,signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/placed.def \
	  && tail -1 $(FLOW)/early.log | grep -q '^SIGNOFF PARTIAL',^SIGNOFF)

equiv-place: $(FLOW)/placed.def
	$(call stage,equiv_place,$(EQUIV) $(FLOW)/equiv $(FLOW)/placed_functional.v $(FLOW)/stages,Verdict)

ci-flow: synth floorplan place check-placed timing check-floorplan early equiv-place
	@cat $(FLOW)/times.txt

# PICTURE AND BUMPS
picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/placed.def flow/picture.tcl
	$(call stage,picture,QT_QPA_PLATFORM=offscreen NTRX_DEF=$(FLOW)/placed.def NTRX_PICTURE=$@ \
	  openroad -gui -no_splash flow/picture.tcl,^$$)

bump-sources: $(FLOW)/bump_sources.toml

$(FLOW)/bump_sources.toml: $(FLOW)/pdn.odb flow/bump_sources.tcl
	$(call stage,bump_sources,$(PNR) flow/bump_sources.tcl,^bump)
include flow/backend.mk
