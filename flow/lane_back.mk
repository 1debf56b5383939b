# ===========================================================================
# lane_back.mk : lane clock tree, routing, GDS and routed views
# ===========================================================================

LANE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_FINAL     = $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.def \
                 $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef \
                 $(LANE_BUILD)/6_final.sdc

.PHONY: cts-lane groute-lane route-lane final-lane views-lane image-lane

cts-lane:    $(LANE_BUILD)/4_cts.odb
groute-lane: $(LANE_BUILD)/5_1_groute.odb
route-lane:  $(LANE_BUILD)/5_route.odb
final-lane:  $(LANE_FINAL) $(LANE_BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
$(STAMPS)/cts-lane: $(LANE_BUILD)/3_place.odb FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/cts.tcl $(LANE_SCRIPTS)/setup.tcl \
	             constraints/vsr_lane.func.sdc)

$(STAMPS)/groute-lane: $(LANE_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/groute.tcl $(LANE_SCRIPTS)/setup.tcl \
	             constraints/vsr_lane.func.sdc)

$(STAMPS)/route-lane: $(LANE_BUILD)/5_1_groute.odb FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/route.tcl $(LANE_SCRIPTS)/setup.tcl \
	             constraints/vsr_lane.func.sdc)

$(STAMPS)/final-lane: $(LANE_BUILD)/5_route.odb FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/finish.tcl $(LANE_SCRIPTS)/setup.tcl \
	             constraints/vsr_lane.func.sdc)

$(STAMPS)/gds-lane: $(LANE_BUILD)/6_final.def FORCE
	$(call stamp,$< $(LANE_PLATFORM)/sg13g2.lyt $(LANE_PLATFORM)/sg13g2.map \
	             $(LANE_PLATFORM)/gds/sg13g2_stdcell.gds)

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------
$(LANE_BUILD)/4_cts.odb: $(STAMPS)/cts-lane
	$(LANE_ENV) $(LANE_OPENROAD) -log $(LANE_LOGS)/4_cts.log $(LANE_SCRIPTS)/cts.tcl

$(LANE_BUILD)/5_1_groute.odb: $(STAMPS)/groute-lane
	$(LANE_ENV) $(LANE_OPENROAD) -log $(LANE_LOGS)/5_1_groute.log $(LANE_SCRIPTS)/groute.tcl

$(LANE_BUILD)/5_route.odb: $(STAMPS)/route-lane
	$(LANE_ENV) $(LANE_OPENROAD) -log $(LANE_LOGS)/5_route.log $(LANE_SCRIPTS)/route.tcl

# ---------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ---------------------------------------------------------------------------
$(LANE_FINAL) &: $(STAMPS)/final-lane
	$(LANE_ENV) $(LANE_OPENROAD) -log $(LANE_LOGS)/6_final.log $(LANE_SCRIPTS)/finish.tcl

# KLayout finds the LEF files relative to the DEF's folder, so the layer
# file is written there. A GDS streamed with LEF paths from elsewhere loses
# its vias with only a warning.
$(LANE_BUILD)/6_final.gds: $(STAMPS)/gds-lane
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(LANE_PLATFORM)/sg13g2.lyt --output $(LANE_BUILD)/klayout.lyt \
	  --lef-files $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --reference-dir $(LANE_BUILD) --map-files $(LANE_PLATFORM)/sg13g2.map
	klayout -zz -rd design_name=vsr_lane -rd in_def=$(LANE_BUILD)/6_final.def \
	  -rd in_files=$(LANE_PLATFORM)/gds/sg13g2_stdcell.gds -rd seal_file= \
	  -rd out_file=$(LANE_BUILD)/6_final.new.gds -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_LOGS)/6_gds.log
	! grep -iE "error|warn" $(LANE_LOGS)/6_gds.log
	mv $(LANE_BUILD)/6_final.new.gds $@

# ---------------------------------------------------------------------------
# Routed views
# ---------------------------------------------------------------------------
# The views that the top reads, written from the final database under the
# same file names: the LEF from the abstract writer, and the Liberty views
# of each corner as handed off (views.mk), each timed at its own corner's
# extraction, so that the top is closed and signed off with the Liberty
# that goes out with the lane. Before the lane is routed (the placed flow of
# CI) the top reads the abstract writer's views of the placed lane.
views-lane: $(LANE_FINAL)
	$(MAKE) --no-print-directory abstract-lane LANE_ABSTRACT_SOURCE=6_final
	$(MAKE) --no-print-directory $(VIEWS_CORNERS:%=$(VIEWS_DIR)/vsr_lane/vsr_lane_%.lib)
	for corner in $(VIEWS_CORNERS); do \
	  cmp -s $(VIEWS_DIR)/vsr_lane/vsr_lane_$$corner.lib $(LANE_BUILD)/vsr_lane_$$corner.lib || \
	    cp $(VIEWS_DIR)/vsr_lane/vsr_lane_$$corner.lib $(LANE_BUILD)/vsr_lane_$$corner.lib; \
	done

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
image-lane: $(LANE_BUILD)/5_route.odb
	IMAGE_ODB=$< IMAGE_VIEW=grid IMAGE_FILE=$(abspath doc/img/vsr_lane_route.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/sterna_vsr/images.tcl
	test -s doc/img/vsr_lane_route.png
