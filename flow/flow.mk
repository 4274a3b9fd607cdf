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

MODES := func shift bist

# KIT FILES
# Named as flow/settings.tcl names them, so that the stamps follow their content as well.
flow_setting = $(shell printf 'source flow/settings.tcl\nputs [concat %s]\n' '$(1)' | tclsh 2>/dev/null)
KIT_DIR := $(call flow_setting,$$platform_dir)
KIT_MACRO_LEFS := $(call flow_setting,$$macro_lefs)
KIT_LEFS := $(call flow_setting,$$tech_lef $$cell_lefs) $(KIT_MACRO_LEFS)
KIT_SLOW_LIBS := $(call flow_setting,$$slow_libs)
KIT_FAST_LIBS := $(call flow_setting,$$fast_libs)
KIT_RC := $(call flow_setting,$$rc_script)
KIT_TRACKS := $(call flow_setting,$$tracks_script)

# CONTENT STAMPS
# A stage runs again when the content of what it reads changes, never for a date alone. Its
# stamp NAME.hash holds a digest of each file it reads, of each make value it takes and of
# the stamp of the stage before it. NAME.built keeps the stamp of the last good run, and the
# stamp is dated after the stage's output only while the two differ. Stamps are made under
# make -n too, so that -n lists what a run would redo.
.PHONY: FORCE
FORCE:

# The files go to the script in STAMP_FILES, which keeps the command short under make -n.
# usage: $(call content_stamp,STAMP,OUTPUT,FILES,VALUES,STAMPS BEFORE,OPTIONS)
define content_stamp
$(1): private export STAMP_FILES = $(3)
$(1): $(5) FORCE
	+@bash scripts/stage_hash.sh $$@ $(if $(2),--output $(2) $$(STAMP_ADOPT)) \
	  $(foreach stamp,$(5),--after $(stamp)) $(foreach name,$(4),--value '$(name)=$$($(name))') $(6)
endef

# A stage stamp without the kit's files would miss a change of the kit, so it fails.
KIT_CHECK := $(if $(KIT_LEFS),,--fail 'no kit files from flow/settings.tcl')

# usage: $(call stage_stamp,NAME,OUTPUT,FILES,VALUES,STAGES BEFORE)
stage_stamp = $(eval $(call content_stamp,$(FLOW)/$(1).hash,$(FLOW)/$(2),$(3),$(4), \
  $(patsubst %,$(FLOW)/%.hash,$(5)),$(KIT_CHECK)))$(eval FLOW_STAMPS += $(FLOW)/$(1).hash)

SETTINGS := flow/settings.tcl $(NTRX_PNR_SETTINGS)
SDC_FILES := flow/ntrx.sdc /opt/signoff/sdc.tcl

# One stage: its log goes to $(FLOW)/NAME.log and its time to $(FLOW)/times.txt. A stage that
# fails removes its target, so that a failed check never stands as done. A stage with a stamp
# records it as built once it passes.
define stage
	@mkdir -p $(FLOW)
	@start=$$(date +%s%N); \
	{ $(2); } > $(FLOW)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s%N); \
	sed -i '/^$(1) /d' $(FLOW)/times.txt 2>/dev/null; \
	awk -v name=$(1) -v ns=$$((end - start)) 'BEGIN { printf "%s %.1f s\n", name, ns / 1e9 }' >> $(FLOW)/times.txt; \
	if [ $$status -ne 0 ]; then rm -f $@ $(FLOW)/$(1).built; tail -30 $(FLOW)/$(1).log; echo "$(1) failed, see $(FLOW)/$(1).log"; exit 1; fi; \
	$(if $(filter $(FLOW)/$(1).hash,$^),cp $(FLOW)/$(1).hash $(FLOW)/$(1).built;) \
	grep -E '$(3)' $(FLOW)/$(1).log || true
endef

.PHONY: synth floorplan place timing check-placed check-floorplan early equiv-place \
	ci-flow picture bump-sources adopt-stamps

# SYNTHESIS
# Synthesis writes the same netlist at any thread count, so THREADS stays out of its stamp.
synth: $(FLOW)/synth.v

$(call stage_stamp,synth,synth.v, \
  tools/synth.tcl flow/cell_count.tcl $(SETTINGS) $(SDC_FILES) $(NTRX_FILES) $(KIT_SLOW_LIBS) $(KIT_LEFS), \
  SYNTH NTRX_TOP NTRX_PARAMETERS)

$(FLOW)/synth.v: $(FLOW)/synth.hash
	@test -n "$(NTRX_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stage,synth,NTRX_SDC=flow/ntrx.sdc $(SYNTH) && tclsh flow/cell_count.tcl $@ $(FLOW)/synth_count.txt,^cell count)

# FLOORPLAN, SCAN SWAP AND POWER GRID
floorplan: $(FLOW)/pdn.odb

$(call stage_stamp,floorplan,floorplan.odb, \
  flow/floorplan.tcl flow/pins.tcl $(SETTINGS) $(SDC_FILES) $(KIT_LEFS) $(KIT_SLOW_LIBS) $(KIT_TRACKS),PNR,synth)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash | $(FLOW)/synth.v
	$(call stage,floorplan,$(PNR) flow/floorplan.tcl,^floorplan:)

$(call stage_stamp,scan_swap,scan_swap.odb,flow/scan_swap.tcl $(SETTINGS) $(KIT_LEFS) $(KIT_SLOW_LIBS),PNR,floorplan)

$(FLOW)/scan_swap.odb: $(FLOW)/scan_swap.hash | $(FLOW)/floorplan.odb
	$(call stage,scan_swap,$(PNR) flow/scan_swap.tcl,^scan swap:)

$(call stage_stamp,pdn,pdn.odb,flow/pdn.tcl $(SETTINGS) $(KIT_LEFS) $(KIT_SLOW_LIBS),PNR,scan_swap)

$(FLOW)/pdn.odb: $(FLOW)/pdn.hash | $(FLOW)/scan_swap.odb
	$(call stage,pdn,$(PNR) flow/pdn.tcl,^pdn:)

# PLACEMENT
place: $(FLOW)/placed.def

$(call stage_stamp,place,placed.def, \
  flow/place.tcl flow/sram_clock_buffers.tcl flow/scan_stitch.tcl flow/cell_count.tcl $(SETTINGS) $(SDC_FILES) \
  $(KIT_LEFS) $(KIT_SLOW_LIBS) $(KIT_RC),PNR THREADS,pdn)

$(FLOW)/placed.def: $(FLOW)/place.hash | $(FLOW)/pdn.odb
	$(call stage,place,$(PNR) flow/place.tcl && tclsh flow/cell_count.tcl $(FLOW)/placed.v $(FLOW)/placed_count.txt,^(sram clock|scan stitch|cell count))

# CHECKS OF THE PLACED DESIGN
timing: $(foreach mode,$(MODES) flow,timing-$(mode))

timing-%: $(FLOW)/placed.def flow/report_timing.tcl
	$(call stage,timing_$*,NTRX_MODE=$* $(PNR) flow/report_timing.tcl,^timing)

check-placed: $(FLOW)/placed.def flow/check_placed.tcl
	$(call stage,check_placed,$(PNR) flow/check_placed.tcl,^check placed:)

# The outline stays as frozen at RTL freeze, and the cells of release 1.7 fill it to 53.4% at
# the start, over the plan of 52% and its tolerance. That fault is a listed miss (README,
# Targets, and its row in signoff/pending); FLOORPLAN_MISSES= shows it failing, and so does
# FLOORPLAN_PENDING=/dev/null.
FLOORPLAN_MISSES ?= start_utilization
FLOORPLAN_PENDING ?= signoff/pending

check-floorplan: $(FLOW)/placed.def scripts/check_floorplan.tcl $(FLOORPLAN_PENDING)
	$(call stage,check_floorplan,NTRX_FLOORPLAN_MISSES="$(FLOORPLAN_MISSES)" NTRX_PENDING=$(FLOORPLAN_PENDING) \
	  $(PNR) scripts/check_floorplan.tcl,^check floorplan)

early: $(FLOW)/placed.def
	$(call stage,early,signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/placed.def \
	  && tail -1 $(FLOW)/early.log | grep -q '^SIGNOFF PARTIAL',^SIGNOFF)

equiv-place: $(FLOW)/placed.def
	$(call stage,equiv_place,$(EQUIV) $(FLOW)/equiv $(FLOW)/placed_functional.v $(FLOW)/stages,Verdict)

ci-flow: synth floorplan place check-placed timing check-floorplan early equiv-place
	@cat $(FLOW)/times.txt

# PICTURE AND BUMPS
picture: $(FLOW)/placed.png

$(call stage_stamp,picture,placed.png,flow/picture.tcl $(SETTINGS) $(KIT_LEFS),,place)

$(FLOW)/placed.png: $(FLOW)/picture.hash | $(FLOW)/placed.def
	$(call stage,picture,QT_QPA_PLATFORM=offscreen NTRX_DEF=$(FLOW)/placed.def NTRX_PICTURE=$@ \
	  openroad -gui -no_splash flow/picture.tcl,^$$)

bump-sources: $(FLOW)/bump_sources.toml

$(call stage_stamp,bump_sources,bump_sources.toml,flow/bump_sources.tcl $(SETTINGS) $(KIT_LEFS),PNR,pdn)

$(FLOW)/bump_sources.toml: $(FLOW)/bump_sources.hash | $(FLOW)/pdn.odb
	$(call stage,bump_sources,$(PNR) flow/bump_sources.tcl,^bump)

include flow/backend.mk


# STAMPS OF A FOLDER BUILT BEFORE THEM
# A folder built before the stamps existed, or one restored from a run of these very inputs,
# is taken over once with make adopt-stamps. Every output present is then recorded as built
# from the present inputs, and nothing is run.
adopt-stamps: STAMP_ADOPT := --adopt
adopt-stamps: $(FLOW_STAMPS)
