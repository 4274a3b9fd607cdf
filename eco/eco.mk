# RELEASE 1.4: AN ECO ON THE ROUTED RELEASE 1.2 LAYOUT
# The release's RTL, tests and flow stay as they are and build the release 1.2 layout in
# $(FLOW). The patches go into copies: $(ECO_SOURCE) takes both, $(ECO_TESTS_ONLY) only the
# test patch, so that the new bench case runs on the release RTL too.
ECO ?= $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_TESTS_ONLY := $(ECO)/tests_only
ECO_FLOW := $(ECO)/flow
ECO_CONFIG := signoff/ntrx_eco.toml
ECO_RTL_PATCH := eco/rtl.patch
ECO_TEST_PATCH := eco/tests.patch
ECO_COPIED := design.json $(sort $(shell find rtl tb tests -type f 2>/dev/null))
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(NTRX_FILES))
KIT_LIBS_TYPICAL := $(call flow_setting,[corner_libs TT])
export NTRX_ECO_PNR_SETTINGS ?= tools/eco_pnr_settings.tcl

.PHONY: eco-source eco-synth eco-netlist eco-equiv eco-plan eco-layout eco-verify eco-verify-bad-input \
  eco-frozen eco-pictures eco-record eco-bench eco-bench-extra eco-bench-release eco-bench-ci check-function-eco eco-signoff

# One ECO stage: its log goes to $(ECO)/NAME.log. A stage that fails removes its target, and
# one that passes records its stamp as built.
define eco_stage
	@mkdir -p $(ECO_FLOW)
	@{ $(2); } > $(ECO)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then rm -f $@ $(ECO)/$(1).built; tail -30 $(ECO)/$(1).log; \
	  echo "$(1) failed, see $(ECO)/$(1).log"; exit 1; fi; \
	cp $(ECO)/$(1).hash $(ECO)/$(1).built; \
	grep -E '$(3)' $(ECO)/$(1).log || true
endef

# PATCHED COPIES
eco-source: $(ECO)/design.json

$(eval $(call content_stamp,$(ECO)/source.hash,$(ECO)/design.json, \
  $(ECO_COPIED) eco/design.py $(ECO_RTL_PATCH) $(ECO_TEST_PATCH)))

$(ECO)/design.json: $(ECO)/source.hash
	$(call eco_stage,source, \
	  rm -rf $(ECO_SOURCE) $(ECO_TESTS_ONLY) && mkdir -p $(ECO_SOURCE) $(ECO_TESTS_ONLY) \
	  && cp --parents $(ECO_COPIED) $(ECO_SOURCE) && cp --parents $(ECO_COPIED) $(ECO_TESTS_ONLY) \
	  && patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH) \
	  && patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_TEST_PATCH) \
	  && patch -d $(ECO_TESTS_ONLY) -p1 --no-backup-if-mismatch < $(ECO_TEST_PATCH) \
	  && python3 eco/design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@,^patching)

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the release's synthesis. Its netlist gives the new cones.
eco-synth: $(ECO)/synth.v

$(eval $(call content_stamp,$(ECO)/synth.hash,$(ECO)/synth.v, \
  tools/synth.tcl flow/cell_count.tcl $(SETTINGS) $(SDC_FILES) $(KIT_SLOW_LIBS) $(KIT_LEFS), \
  SYNTH NTRX_TOP NTRX_PARAMETERS,$(ECO)/source.hash,$(KIT_CHECK)))

$(ECO)/synth.v: $(ECO)/synth.hash | $(ECO)/design.json
	$(call eco_stage,synth,NTRX_OUT=$(ECO) NTRX_FILES="$(ECO_RTL)" NTRX_SDC=flow/ntrx.sdc $(SYNTH) \
	  && tclsh flow/cell_count.tcl $@ $(ECO)/synth_count.txt,^cell count)

# ECO NETLIST
# The release's synthesized netlist with the changed cones of the new netlist copied in. It
# keeps the release's structure wherever the RTL did not change, so that the sign-off's
# equivalence check can pair the ECO layout with it: against the new netlist as a whole, the
# differently built CRC trees stayed undecided. The netlist without its scan outputs is
# proved against the patched RTL, as the placed netlist of the flow is.
eco-netlist: $(ECO)/patched.v

$(eval $(call content_stamp,$(ECO)/patch.hash,$(ECO)/patched.v, \
  eco/patch_netlist.py eco/cones.py eco/strip_port.py $(KIT_LEFS) $(KIT_LIBS_TYPICAL),, \
  $(ECO)/synth.hash $(FLOW)/synth.hash))

$(ECO)/patched.v: $(ECO)/patch.hash | $(ECO)/synth.v $(FLOW)/synth.v
	$(call eco_stage,patch,python3 eco/patch_netlist.py $(FLOW)/synth.v $(ECO)/synth.v $@ \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --lib ,$(KIT_LIBS_TYPICAL)) --report $(ECO)/patched_cones.txt \
	  && python3 eco/strip_port.py $@ scan_out $(ECO)/patched_functional.v,^(patch|strip|cones))

eco-equiv: $(ECO)/equiv.txt

$(ECO)/equiv.txt: $(ECO)/patched.v
	@NTRX_FILES="$(ECO_RTL)" $(EQUIV) $(ECO)/equiv $(ECO)/patched_functional.v $(ECO)/stages > $(ECO)/equiv.log 2>&1 \
	  || { tail -20 $(ECO)/equiv.log; echo "eco equiv failed, see $(ECO)/equiv.log"; exit 1; }
	@grep -E 'Verdict' $(ECO)/equiv.log | tail -1 | tee $@

# CHANGED CONES
# The release layout's netlist and database against the new netlist: the sinks whose cones
# changed, and the cells to copy, as edits for the layout step. The layout's netlist, not the
# release's synthesized one, gives the old functions, because repair rebuilt logic under the
# old net names.
eco-plan: $(ECO)/plan.tcl

$(eval $(call content_stamp,$(ECO)/plan.hash,$(ECO)/plan.tcl, \
  eco/dump.tcl eco/cones.py $(SETTINGS) $(KIT_LEFS) $(KIT_LIBS_TYPICAL),PNR, \
  $(ECO)/synth.hash $(FLOW)/finish.hash,$(KIT_CHECK)))

$(ECO)/plan.tcl: $(ECO)/plan.hash | $(ECO)/synth.v $(FLOW)/final.def
	$(call eco_stage,plan,NTRX_ECO_START=$(FLOW)/final.odb NTRX_ECO_DUMP=$(ECO)/layout.txt $(PNR) eco/dump.tcl \
	  && python3 eco/cones.py $(FLOW)/final.v $(ECO)/synth.v $(ECO)/layout.txt $(ECO)/plan.json \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --lib ,$(KIT_LIBS_TYPICAL)) --inserted 'scan_out*' \
	    --report $(ECO)/cones.txt,^cones)

# LAYOUT
# The edits and the routing of the touched nets, rounds of repair, then the flow's own fill
# and GDS steps on the ECO's folder.
eco-layout: $(ECO_FLOW)/final.gds

ECO_PNR_FILES := flow/corners.tcl eco/settings.tcl $(NTRX_ECO_PNR_SETTINGS) $(BACKEND_FILES) $(KIT_RCX)

$(eval $(call content_stamp,$(ECO)/apply.hash,$(ECO_FLOW)/routed.odb, \
  eco/apply.tcl flow/stage_report.tcl $(ECO_PNR_FILES),PNR THREADS,$(ECO)/plan.hash,$(KIT_CHECK)))

$(ECO_FLOW)/routed.odb: $(ECO)/apply.hash | $(ECO)/plan.tcl
	$(call eco_stage,apply,NTRX_OUT=$(ECO_FLOW) NTRX_ECO_START=$(FLOW)/final.odb NTRX_ECO_PLAN=$(ECO)/plan.tcl \
	  $(PNR) eco/apply.tcl,^(eco|apply):)

# Rounds of repair, each on the routed and extracted result of the one before, until setup
# meets the ECO's margin less 1 ps or the rounds run out. The last round's database is the
# one that the fill step reads.
ECO_REPAIR_ROUNDS ?= 6

$(eval $(call content_stamp,$(ECO)/repair.hash,$(ECO_FLOW)/eco.odb, \
  eco/repair.tcl eco/repair_rounds.sh flow/stage_report.tcl $(ECO_PNR_FILES),PNR THREADS ECO_REPAIR_ROUNDS, \
  $(ECO)/apply.hash,$(KIT_CHECK)))

$(ECO_FLOW)/eco.odb: $(ECO)/repair.hash | $(ECO_FLOW)/routed.odb
	$(call eco_stage,repair,bash eco/repair_rounds.sh $(ECO_FLOW) $(ECO_REPAIR_ROUNDS) "$(PNR)",^(round|repair))

$(eval $(call content_stamp,$(ECO)/finish.hash,$(ECO_FLOW)/final.def, \
  flow/finish.tcl $(BACKEND_FILES),PNR THREADS,$(ECO)/repair.hash,$(KIT_CHECK)))

$(ECO_FLOW)/final.def: $(ECO)/finish.hash | $(ECO_FLOW)/eco.odb
	$(call eco_stage,finish,NTRX_OUT=$(ECO_FLOW) $(PNR) flow/finish.tcl \
	  && cp $(FLOW)/scan_chains.txt $(FLOW)/bump_sources.toml $(ECO_FLOW)/,^finish)

$(eval $(call content_stamp,$(ECO)/gds.hash,$(ECO_FLOW)/final.gds,flow/gds.py $(KIT_LEFS) $(KIT_GDS),,$(ECO)/finish.hash))

$(ECO_FLOW)/final.gds: $(ECO)/gds.hash | $(ECO_FLOW)/final.def
	$(call eco_stage,gds,klayout -zz -rd out=$(ECO_FLOW) -r flow/gds.py,^gds)

# The check must fail on an ECO netlist with one copied gate of another function.
eco-verify-bad-input: $(ECO)/verify.txt
	@mkdir -p $(ECO)/bad
	python3 scripts/bad_input.py $(ECO_FLOW)/final.v $(ECO)/bad/final.v swap-master --instance eco_cell_1 \
	  --master $$(grep -m1 '^ *[A-Z0-9a-z_]* eco_cell_1 ' $(ECO_FLOW)/final.v | awk '{ print $$1 }' \
	    | sed 's/^AND\([0-9]\)/OR\1/; t; s/^OR\([0-9]\)/AND\1/; t; s/^NAND/NOR/; t; s/^NOR/NAND/; t; s/^AO/OA/; t; s/^OA/AO/')
	@if python3 eco/verify.py $(ECO)/bad/final.v $(ECO)/synth.v $(ECO)/cones.txt $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --lib ,$(KIT_LIBS_TYPICAL)) --inserted 'scan_out*' > $(ECO)/bad/verify.log 2>&1; then \
	  cat $(ECO)/bad/verify.log; echo "eco verify bad input: the check passed a wrong gate"; exit 1; fi
	@grep -m1 'differs' $(ECO)/bad/verify.log
	@echo "eco verify bad input: failed as it should"

# FROZEN TABLE
# The sign-off's [frozen] table, from the cells that the ECO steps removed and resized. The
# committed copy in signoff/ must equal it.
eco-frozen: $(ECO)/frozen.toml

$(ECO)/frozen.toml: $(ECO_FLOW)/final.def eco/frozen.py
	python3 eco/frozen.py $(FLOW)/final.def '$$release/final.def' $(ECO_FLOW)/final.def $(ECO_FLOW)/apply_changes.txt \
	  $(ECO_FLOW)/round*_changes.txt --out $@

# CHECK OF THE CHANGE
# The final netlist against the new one: each changed sink is proved equal by SAT, the rest
# agree over random patterns. The sign-off's equivalence check then proves all of it.
eco-verify: $(ECO)/verify.txt

$(ECO)/verify.txt: $(ECO_FLOW)/final.def eco/verify.py eco/cones.py
	@python3 eco/verify.py $(ECO_FLOW)/final.v $(ECO)/synth.v $(ECO)/cones.txt $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --lib ,$(KIT_LIBS_TYPICAL)) --inserted 'scan_out*' > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# PICTURES
# The routed layout, and the same with every added cell marked.
eco-pictures: $(ECO_FLOW)/routed.png $(ECO_FLOW)/changes.png

$(ECO_FLOW)/routed.png: $(ECO_FLOW)/final.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen NTRX_DEF=$(ECO_FLOW)/final.def NTRX_PICTURE=$@ \
	  openroad -gui -no_splash flow/picture_routed.tcl > $(ECO)/picture.log 2>&1

# The die's size comes from the DEF (in its units of 1 nm).
$(ECO_FLOW)/changes.png: $(ECO_FLOW)/routed.png eco/changes_picture.py
	python3 eco/changes_picture.py $(ECO_FLOW)/routed.png $(ECO_FLOW)/apply_changes.txt \
	  $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $(ECO_FLOW)/final.def) $@

# RECORD
# Small pictures of the ECO layout, of its changed cells and of the drop of each rail, and the
# list of changed cells, into $(RECORD_PICTURES) under $(RECORD_NAME).
eco-record: $(ECO_FLOW)/routed.png $(ECO_FLOW)/changes.png
	@mkdir -p $(RECORD_PICTURES)
	convert $(ECO_FLOW)/routed.png -strip -resize 900x -colors 64 PNG8:$(RECORD_PICTURES)/$(RECORD_NAME)_routed.png
	cp $(ECO_FLOW)/changes.png $(RECORD_PICTURES)/$(RECORD_NAME)_eco_changes.png
	python3 scripts/ir_map.py $(ECO_SIGNOFF_OUT)/ir/VDD.voltage.csv $(RECORD_PICTURES)/$(RECORD_NAME)_ir_vdd.ppm
	python3 scripts/ir_map.py $(ECO_SIGNOFF_OUT)/ir/VSS.voltage.csv $(RECORD_PICTURES)/$(RECORD_NAME)_ir_vss.ppm --ground
	for net in vdd vss; do \
	  convert $(RECORD_PICTURES)/$(RECORD_NAME)_ir_$$net.ppm -strip $(RECORD_PICTURES)/$(RECORD_NAME)_ir_$$net.png || exit 1; \
	done
	{ echo "# ECO changes of run $(RECORD_NAME), written by make eco-record: kind, cell, master and, for added and removed cells, x and y (um); changed cells were added or resized by repair"; \
	  grep -h -E '^(added|removed) ' $(ECO_FLOW)/apply_changes.txt; \
	  grep -h -E '^changed ' $(ECO_FLOW)/round*_changes.txt | sort -u; } > $(RECORD_PICTURES)/$(RECORD_NAME)_eco_changes.txt

# BENCH
# The new runs on the patched copy must pass, and on the release RTL, with only the test
# patch, they must fail on the bound of the wait, as passes that go ahead with room or as
# counted cycles.
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C $(1) -f tb/bench.mk BENCH_DIR=$(abspath $(2)) THREADS=$(THREADS)
ECO_BENCH_BOUND_RUNS := budget_wait budget_wait_r2t budget_faulty

eco-bench: $(ECO)/design.json
	$(call ECO_BENCH_MAKE,$(ECO_SOURCE),$(ECO)/bench) bench

eco-bench-extra: $(ECO)/design.json
	$(call ECO_BENCH_MAKE,$(ECO_SOURCE),$(ECO)/bench) bench-extra

eco-bench-release: $(ECO)/design.json
	@mkdir -p $(ECO)/bench_release
	@$(call ECO_BENCH_MAKE,$(ECO_TESTS_ONLY),$(ECO)/bench_release) bench-extra \
	  > $(ECO)/bench_release/extra.log 2>&1; status=$$?; \
	cat $(ECO)/bench_release/extra.log; \
	if [ $$status -eq 0 ]; then echo "eco bench on the release RTL: every run passed, but the budget runs should fail"; exit 1; fi; \
	for run in $(ECO_BENCH_BOUND_RUNS); do \
	  if ! grep -q -E "^$$run +FAIL .*skid wait: .*(passes went ahead of it while stage A had room|over [0-9]+ counted cycles)" \
	    $(ECO)/bench_release/extra.log; then \
	    echo "eco bench on the release RTL: $$run did not fail on the bound"; exit 1; fi; \
	done; \
	if grep -q -E '^close_stall +FAIL' $(ECO)/bench_release/extra.log; then \
	  echo "eco bench on the release RTL: close_stall failed as well"; exit 1; fi; \
	echo "eco bench on the release RTL: $(ECO_BENCH_BOUND_RUNS) failed on the bound as they should"

# The new case on both RTLs, for CI.
eco-bench-ci: eco-bench-extra eco-bench-release

# SIGN-OFF
# The ECO's function checks on the patched copy, for CI.
check-function-eco: $(ECO)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff/function_eco

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco

eco-signoff: $(ECO_FLOW)/final.gds $(ECO)/verify.txt $(ECO)/frozen.toml $(ECO)/equiv.txt
	@status=0; \
	signoff run $(ECO_CONFIG) -D eco=$(ECO) -D release=$(FLOW) -D bumps=$(ECO_FLOW)/bump_sources.toml \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW=$(ECO_FLOW) CHECKS=$(ECO)/checks CHECK_STAGE=final \
	  CHECK_SPEF=$(ECO_FLOW)/eco.spef || status=1; \
	$(MAKE) --no-print-directory handoff FLOW=$(ECO_FLOW) HANDOFF=$(ECO)/handoff SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  || status=1; \
	exit $$status
