# CLOCK TREE, REPAIR AND ROUTING
.PHONY: cts repair global-route route eco finish gds pictures backend

# Every stage from here on reads the design at both corners.
BACKEND_FILES := flow/corners.tcl $(SETTINGS) $(SDC_FILES) $(KIT_LEFS) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(KIT_RC)
KIT_RCX := $(KIT_DIR)/rcx_patterns.rules

cts: $(FLOW)/cts.def

$(call stage_stamp,cts,cts.def, \
  flow/cts.tcl flow/sram_clock_taps.tcl flow/stage_report.tcl flow/clock_report.tcl $(BACKEND_FILES),PNR THREADS,place)

$(FLOW)/cts.def: $(FLOW)/cts.hash | $(FLOW)/placed.def
	$(call stage,cts,$(PNR) flow/cts.tcl,^cts:)

repair: $(FLOW)/repaired.def

$(call stage_stamp,repair,repaired.def,flow/repair.tcl flow/stage_report.tcl $(BACKEND_FILES),PNR THREADS,cts)

$(FLOW)/repaired.def: $(FLOW)/repair.hash | $(FLOW)/cts.def
	$(call stage,repair,$(PNR) flow/repair.tcl,^repair:)

global-route: $(FLOW)/global_route.def

$(call stage_stamp,global_route,global_route.def, \
  flow/global_route.tcl flow/stage_report.tcl $(BACKEND_FILES),PNR THREADS,repair)

$(FLOW)/global_route.def: $(FLOW)/global_route.hash | $(FLOW)/repaired.def
	$(call stage,global_route,$(PNR) flow/global_route.tcl,^global.route)

route: $(FLOW)/routed.def

$(call stage_stamp,route,routed.def, \
  flow/route.tcl flow/stage_report.tcl flow/clock_report.tcl $(BACKEND_FILES) $(KIT_RCX),PNR THREADS,global_route)

$(FLOW)/routed.def: $(FLOW)/route.hash | $(FLOW)/global_route.def
	$(call stage,route,$(PNR) flow/route.tcl,^route:)

# ECO AND FINISH
eco: $(FLOW)/eco.def

$(call stage_stamp,eco,eco.def,flow/eco.tcl flow/stage_report.tcl $(BACKEND_FILES) $(KIT_RCX),PNR THREADS,route)

$(FLOW)/eco.def: $(FLOW)/eco.hash | $(FLOW)/routed.def
	$(call stage,eco,$(PNR) flow/eco.tcl,^eco)

finish: $(FLOW)/final.def

$(call stage_stamp,finish,final.def,flow/finish.tcl $(BACKEND_FILES),PNR THREADS,eco)

$(FLOW)/final.def: $(FLOW)/finish.hash | $(FLOW)/eco.def
	$(call stage,finish,$(PNR) flow/finish.tcl,^finish)

# The merge reads the cell layouts and the layer map that finish names in final_views.txt.
gds: $(FLOW)/final.gds

KIT_GDS := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(KIT_DIR)/KLayout/asap7.lyt

$(call stage_stamp,gds,final.gds,flow/gds.py $(KIT_LEFS) $(KIT_GDS),,finish)

$(FLOW)/final.gds: $(FLOW)/gds.hash | $(FLOW)/final.def
	$(call stage,gds,klayout -zz -rd out=$(FLOW) -r flow/gds.py,^gds)

# PICTURES
pictures: $(FLOW)/routed.png $(FLOW)/congestion.png

$(call stage_stamp,picture_routed,routed.png,flow/picture_routed.tcl $(SETTINGS) $(KIT_LEFS),,finish)

$(FLOW)/routed.png: $(FLOW)/picture_routed.hash | $(FLOW)/final.def
	$(call stage,picture_routed,QT_QPA_PLATFORM=offscreen NTRX_DEF=$(FLOW)/final.def NTRX_PICTURE=$@ \
	  openroad -gui -no_splash flow/picture_routed.tcl,^$$)

# The map is drawn from the router's own report, since its grid does not survive into a
# session that reads the DEF.
$(call stage_stamp,congestion_map,congestion.png,flow/congestion_map.py $(KIT_MACRO_LEFS),,global_route)

$(FLOW)/congestion.png: $(FLOW)/congestion_map.hash | $(FLOW)/global_route.def
	$(call stage,congestion_map,python3 flow/congestion_map.py $(FLOW)/global_route.def \
	  $(FLOW)/congestion.rpt $@,^congestion map)

backend: gds pictures
	@cat $(FLOW)/times.txt
