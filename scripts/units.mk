include tools/units.mk

# CELLS BY UNIT
# Each unit of the data flow table in the specification is synthesized alone, with the flow's
# script and settings, and its standard cells are counted as the flow counts them, macros
# apart. The two digest instances differ in a parameter and are synthesized apart.
UNIT_CELLS ?= $(BUILD)/unit_cells
UNITS := ntrx_rx_skid ntrx_pdu_aligner u_hdr_crc u_data_crc ntrx_pdu_parser ntrx_config \
  ntrx_capsule_handler ntrx_solicit_tracker ntrx_r2t_scheduler ntrx_desc_rings ntrx_placement \
  ntrx_mbist ntrx_reset

UNIT_TOP_u_hdr_crc := ntrx_crc32c
UNIT_TOP_u_data_crc := ntrx_crc32c
UNIT_PARAMETERS_u_hdr_crc := DIGEST_INLINE=1
UNIT_PARAMETERS_u_data_crc := DIGEST_INLINE=0
# The top passes WC_ENTRIES down, 4 unless NTRX_PARAMETERS sets it.
UNIT_PARAMETERS_ntrx_placement = $(or $(filter WC_ENTRIES=%,$(NTRX_PARAMETERS)),WC_ENTRIES=4)
unit_top = $(or $(UNIT_TOP_$(1)),$(1))
unit_label = $(if $(UNIT_TOP_$(1)),$(UNIT_TOP_$(1)) ($(1)),$(1))

UNIT_FILES := tools/synth.tcl $(SETTINGS) $(SDC_FILES) $(NTRX_FILES) $(KIT_SLOW_LIBS) $(KIT_LEFS)

define unit_rules
$(call content_stamp,$(UNIT_CELLS)/$(1).hash,$(UNIT_CELLS)/$(1)/synth.v,$(UNIT_FILES), \
  SYNTH UNIT_TOP_$(1) UNIT_PARAMETERS_$(1),,$(KIT_CHECK))

$(UNIT_CELLS)/$(1)/synth.v: $(UNIT_CELLS)/$(1).hash
	@mkdir -p $$(@D)
	@echo "unit cells: synthesis of $(1)"
	@$$(call synth_unit,$(call unit_top,$(1)),$$(UNIT_PARAMETERS_$(1)),$$(@D)) > $$(@D)/synth.log 2>&1 \
	  || { rm -f $$@ $(UNIT_CELLS)/$(1).built; tail -20 $$(@D)/synth.log; echo "unit cells: $(1) failed, see $$(@D)/synth.log"; exit 1; }
	@cp $(UNIT_CELLS)/$(1).hash $(UNIT_CELLS)/$(1).built
endef
$(foreach unit,$(UNITS),$(eval $(call unit_rules,$(unit))))

# TABLE
# The flat count is the flow's own, so the difference is the logic between the units (the
# top, the front and protocol groups) and what synthesis gains or loses across their borders.
.PHONY: unit-cells

unit-cells: $(foreach unit,$(UNITS),$(UNIT_CELLS)/$(unit)/synth.v) $(FLOW)/synth.v
	@{ $(foreach unit,$(UNITS),printf '%-32s %8d\n' '$(call unit_label,$(unit))' \
	    $$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) ' $(UNIT_CELLS)/$(unit)/synth.v);) } > $(UNIT_CELLS)/units.txt
	@sum=$$(awk '{ total += $$NF } END { print total }' $(UNIT_CELLS)/units.txt); \
	flat=$$(awk '$$1 == "cells" { print $$2 }' $(FLOW)/synth_count.txt); \
	test -n "$$flat" || { echo "unit cells: no flat count in $(FLOW)/synth_count.txt"; exit 1; }; \
	{ printf '%-32s %8s\n' unit cells; cat $(UNIT_CELLS)/units.txt; \
	  printf '%-32s %8d\n' "sum of units" $$sum "flat synthesis" $$flat "flat less units" $$((flat - sum)); \
	} > $(UNIT_CELLS)/cells.txt
	@cat $(UNIT_CELLS)/cells.txt
