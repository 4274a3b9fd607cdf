# CLOCK TREE, REPAIR AND ROUTING
.PHONY: cts repair global-route route eco finish gds pictures backend

BACKEND_SCRIPTS := $(FLOW_SCRIPTS) flow/corners.tcl flow/stage_report.tcl flow/clock_report.tcl

cts: $(FLOW)/cts.def

$(FLOW)/cts.def: $(FLOW)/placed.def flow/cts.tcl flow/sram_clock_taps.tcl $(BACKEND_SCRIPTS)
	$(call stage,cts,$(PNR) flow/cts.tcl,^cts:)

repair: $(FLOW)/repaired.def

$(FLOW)/repaired.def: $(FLOW)/cts.def flow/repair.tcl $(BACKEND_SCRIPTS)
	$(call stage,repair,$(PNR) flow/repair.tcl,^repair:)

global-route: $(FLOW)/global_route.def

$(FLOW)/global_route.def: $(FLOW)/repaired.def flow/global_route.tcl $(BACKEND_SCRIPTS)
	$(call stage,global_route,$(PNR) flow/global_route.tcl,^global.route)

route: $(FLOW)/routed.def

$(FLOW)/routed.def: $(FLOW)/global_route.def flow/route.tcl $(BACKEND_SCRIPTS)
	$(call stage,route,$(PNR) flow/route.tcl,^route:)

# ECO AND FINISH
eco: $(FLOW)/eco.def

$(FLOW)/eco.def: $(FLOW)/routed.def flow/eco.tcl $(BACKEND_SCRIPTS)
	$(call stage,eco,$(PNR) flow/eco.tcl,^eco)

finish: $(FLOW)/final.def

$(FLOW)/final.def: $(FLOW)/eco.def flow/finish.tcl $(BACKEND_SCRIPTS)
	$(call stage,finish,$(PNR) flow/finish.tcl,^finish)

gds: $(FLOW)/final.gds

$(FLOW)/final.gds: $(FLOW)/final.def flow/gds.py
	$(call stage,gds,klayout -zz -rd out=$(FLOW) -r flow/gds.py,^gds)

# PICTURES
pictures: $(FLOW)/routed.png $(FLOW)/congestion.png

$(FLOW)/routed.png: $(FLOW)/final.def flow/picture_routed.tcl
	$(call stage,picture_routed,QT_QPA_PLATFORM=offscreen NTRX_DEF=$(FLOW)/final.def NTRX_PICTURE=$@ \
	  openroad -gui -no_splash flow/picture_routed.tcl,^$$)

# The map is drawn from the router's own report, since its grid does not survive into a
# session that reads the DEF.
$(FLOW)/congestion.png: $(FLOW)/global_route.def flow/congestion_map.py
	$(call stage,congestion_map,python3 flow/congestion_map.py $(FLOW)/global_route.def \
	  $(FLOW)/congestion.rpt $@,^congestion map)

backend: gds pictures
	@cat $(FLOW)/times.txt
