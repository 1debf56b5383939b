# ===========================================================================
# top.mk : top-level layout from floorplan to global route
# ===========================================================================

TOP_BUILD    ?= build/sterna_vsr
TOP_REPORTS  := $(TOP_BUILD)/reports
TOP_LOGS     := $(TOP_BUILD)/logs
TOP_SCRIPTS  := flow/sterna_vsr
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2

TOP_NETLIST  ?= $(TOP_BUILD)/1_synth.v
TOP_SDC      ?= constraints/sterna_vsr.func.sdc
TOP_SHIFT_SDC ?= constraints/sterna_vsr.shift.sdc
LANE_LEF     ?= build/vsr_lane/vsr_lane.lef
LANE_LIB     ?= build/vsr_lane/vsr_lane_slow.lib
LANE_LIB_FAST ?= build/vsr_lane/vsr_lane_fast.lib
LANE_ODB     ?= build/vsr_lane/3_place.odb

# ---------------------------------------------------------------------------
# Floorplan sizes (um)
# ---------------------------------------------------------------------------
# Two placed bank controllers, with their tie cells and repair buffers, fill
# 80 um of channel at 60% density. The channel keeps 100 um because global
# routing along it is already near capacity.
# The strips beside the west and east arms are at least as wide as the
# lanes' set-back (85.28 um). The east strip holds the streamer's output
# FIFO and its pointers, which filled 85% of an 85 um strip and overflowed
# its vertical routing at global route (run top-groute-11), so it is 120 um.
BANK_CHANNEL ?= 100
WEST_STRIP   ?= 80
EAST_STRIP   ?= 120

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
TOP_MIN_LAYER ?= Metal2
TOP_MAX_LAYER ?= Metal5

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Overflowing edges that the global route may leave for detailed routing:
# none. The variable is there to start a detailed route from an
# overflowing global route by hand, in a build folder of its own.
TOP_GROUTE_OVERFLOW ?= 0

# The ECO stage on the routed top repairs slew, capacitance, setup and hold
# from its own extraction. TOP_ECO_REPAIR=0 passes the routed database on
# unchanged, for a quick look at the routed top.
TOP_ECO_REPAIR ?= 1

# ---------------------------------------------------------------------------
# SRAM timing views
# ---------------------------------------------------------------------------
# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF
# library, which stops repair_design (RSZ-0169). Run-time copies carry the
# intended 0.064 pF, the last load index of the output tables.
TOP_SRAM_LIB      := $(TOP_BUILD)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_SRAM_LIB_FAST := $(TOP_BUILD)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

$(TOP_BUILD)/lib/%.lib: $(TOP_PLATFORM)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

TOP_ENV = TOP_SRAM_LIB=$(TOP_SRAM_LIB) TOP_SRAM_LIB_FAST=$(TOP_SRAM_LIB_FAST) \
          LANE_LIB_FAST=$(LANE_LIB_FAST) TOP_BUILD=$(TOP_BUILD) TOP_REPORTS=$(TOP_REPORTS) \
          TOP_PLATFORM=$(TOP_PLATFORM) TOP_NETLIST=$(TOP_NETLIST) \
          TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) \
          BANK_CHANNEL=$(BANK_CHANNEL) WEST_STRIP=$(WEST_STRIP) \
          EAST_STRIP=$(EAST_STRIP) TOP_MIN_LAYER=$(TOP_MIN_LAYER) \
          TOP_MAX_LAYER=$(TOP_MAX_LAYER) TOP_GROUTE_OVERFLOW=$(TOP_GROUTE_OVERFLOW) \
          TOP_ECO_REPAIR=$(TOP_ECO_REPAIR)

TOP_OPENROAD = $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: floorplan-top place-top cts-top groute-top route-top eco-top antenna-top final-top images-top image-top-route check-top \
        check-top-grid check-top-floorplan check-top-rtl-synth check-top-demo clean-top

TOP_FINAL = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
            $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.sdc
LANE_GDS ?= build/vsr_lane/6_final.gds

floorplan-top: $(TOP_BUILD)/2_pdn.odb
place-top:     $(TOP_BUILD)/3_place.odb
cts-top:       $(TOP_BUILD)/4_cts.odb
groute-top:    $(TOP_BUILD)/5_1_groute.odb
route-top:     $(TOP_BUILD)/5_route.odb
eco-top:       $(TOP_BUILD)/5_eco.odb
antenna-top:   $(TOP_BUILD)/5_antenna.odb
final-top:     $(TOP_FINAL) $(TOP_BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Each stage follows a content stamp of its inputs (see flow.mk), so a new
# checkout with new file dates rebuilds only what changed.
TOP_STAMPS := $(TOP_BUILD)/stamps

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(LANE_LEF) FORCE
	$(call stamp,$(TOP_NETLIST) $(LANE_LEF) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/geometry.tcl,BANK_CHANNEL=$(BANK_CHANNEL) WEST_STRIP=$(WEST_STRIP) EAST_STRIP=$(EAST_STRIP))

$(TOP_STAMPS)/macros: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS)/macros.tcl $(TOP_SCRIPTS)/geometry.tcl,BANK_CHANNEL=$(BANK_CHANNEL))

$(TOP_STAMPS)/pins: $(TOP_BUILD)/2_macros.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS)/pins.tcl $(TOP_SCRIPTS)/pin_sides.tcl)

$(TOP_STAMPS)/pdn: $(TOP_BUILD)/2_pins.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS)/pdn.tcl)

$(TOP_STAMPS)/place: $(TOP_BUILD)/2_pdn.odb $(TOP_SRAM_LIB) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SRAM_LIB) $(LANE_LIB) $(TOP_SCRIPTS)/place.tcl $(SPARE_SCRIPTS) \
	             $(TOP_SCRIPTS)/scan.tcl $(TOP_SCRIPTS)/pin_sides.tcl $(TOP_SCRIPTS)/timing.tcl)

$(TOP_STAMPS)/cts: $(TOP_BUILD)/3_place.odb $(TOP_SRAM_LIB_FAST) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SRAM_LIB_FAST) $(LANE_LIB) $(LANE_LIB_FAST) \
	             $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/clock_groups.tcl $(TOP_SCRIPTS)/timing.tcl $(TOP_SCRIPTS)/geometry.tcl \
	             flow/reports/clock_pin_slew.tcl)

$(TOP_STAMPS)/groute: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SCRIPTS)/groute.tcl $(TOP_SCRIPTS)/clock_groups.tcl $(TOP_SCRIPTS)/timing.tcl flow/reports/clock_pin_slew.tcl,TOP_GROUTE_OVERFLOW=$(TOP_GROUTE_OVERFLOW))

$(TOP_STAMPS)/route: $(TOP_BUILD)/5_1_groute.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS)/route.tcl $(TOP_SCRIPTS)/antenna.tcl $(TOP_SCRIPTS)/timing.tcl,THREADS=$(THREADS))

$(TOP_STAMPS)/eco: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/antenna.tcl $(TOP_SCRIPTS)/timing.tcl $(TOP_SCRIPTS)/clock_groups.tcl flow/reports/clock_pin_slew.tcl $(LANE_LIB),THREADS=$(THREADS) TOP_ECO_REPAIR=$(TOP_ECO_REPAIR))

$(TOP_STAMPS)/antenna: $(TOP_BUILD)/5_eco.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS)/antenna_eco.tcl $(TOP_SCRIPTS)/antenna.tcl,THREADS=$(THREADS))

$(TOP_STAMPS)/final: $(TOP_BUILD)/5_antenna.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SCRIPTS)/finish.tcl $(TOP_SCRIPTS)/clock_groups.tcl $(TOP_SCRIPTS)/timing.tcl)

$(TOP_STAMPS)/gds: $(TOP_BUILD)/6_final.def $(LANE_GDS) FORCE
	$(call stamp,$< $(LANE_GDS) $(TOP_PLATFORM)/sg13g2.lyt $(TOP_PLATFORM)/sg13g2.map \
	             $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds \
	             $(TOP_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_floorplan.log $(TOP_SCRIPTS)/floorplan.tcl

$(TOP_BUILD)/2_macros.odb: $(TOP_STAMPS)/macros
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_macros.log $(TOP_SCRIPTS)/macros.tcl

$(TOP_BUILD)/2_pins.odb: $(TOP_STAMPS)/pins
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_pins.log $(TOP_SCRIPTS)/pins.tcl

$(TOP_BUILD)/2_pdn.odb: $(TOP_STAMPS)/pdn
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_pdn.log $(TOP_SCRIPTS)/pdn.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_OPENROAD) -log $(TOP_LOGS)/3_place.log $(TOP_SCRIPTS)/place.tcl

# The clock tree and later stages load the slow and fast corners together
TOP_OPENROAD_2 = TOP_CORNERS="slow fast" $(TOP_OPENROAD)

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_OPENROAD_2) -log $(TOP_LOGS)/4_cts.log $(TOP_SCRIPTS)/cts.tcl

$(TOP_BUILD)/5_1_groute.odb: $(TOP_STAMPS)/groute
	$(TOP_OPENROAD_2) -log $(TOP_LOGS)/5_1_groute.log $(TOP_SCRIPTS)/groute.tcl

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_OPENROAD_2) -log $(TOP_LOGS)/5_route.log $(TOP_SCRIPTS)/route.tcl

# Timing repair on the routed database, from its own extraction
$(TOP_BUILD)/5_eco.odb: $(TOP_STAMPS)/eco
	$(TOP_OPENROAD_2) -log $(TOP_LOGS)/5_eco.log $(TOP_SCRIPTS)/eco.tcl

# Diodes for the antenna violations that the ECO stage's reroutes leave
$(TOP_BUILD)/5_antenna.odb: $(TOP_STAMPS)/antenna
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_antenna.log $(TOP_SCRIPTS)/antenna_eco.tcl

$(TOP_FINAL) &: $(TOP_STAMPS)/final
	$(TOP_OPENROAD_2) -log $(TOP_LOGS)/6_final.log $(TOP_SCRIPTS)/finish.tcl

# KLayout finds the LEF files relative to the DEF's folder, so the layer
# file is written there. The SRAM's LEF also holds its bit-cell kit cells,
# which have no GDS of their own and are never placed: their messages pass
# only for cells that the DEF does not place. def2stream.py exits with the
# number of errors, so its status is read from its log instead.
$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/sg13g2.lyt --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath $(LANE_LEF)) \
	  --reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map
	klayout -zz -rd design_name=sterna_vsr -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(LANE_GDS)" \
	  -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.new.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_LOGS)/6_gds.log || true
	grep -q "No orphan cells in the final layout" $(TOP_LOGS)/6_gds.log
	test -s $(TOP_BUILD)/6_final.new.gds
	! grep -E "ERROR|WARN" $(TOP_LOGS)/6_gds.log | grep -v "has no matching GDS/OAS cell"
	for cell in $$(sed -n "s/.*LEF Cell '\([^']*\)' has no matching GDS.*/\1/p" $(TOP_LOGS)/6_gds.log); do \
	  if grep -q "^ *- [^ ]* $$cell " $(TOP_BUILD)/6_final.def; then echo "placed cell $$cell has no GDS"; exit 1; fi; \
	done
	mv $(TOP_BUILD)/6_final.new.gds $@

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
TOP_IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui

images-top: $(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/3_place.odb
	IMAGE_ODB=$(TOP_BUILD)/2_pdn.odb IMAGE_VIEW=grid IMAGE_FILE=$(abspath $(TOP_REPORTS))/floorplan.png \
	  $(TOP_IMAGE) $(TOP_SCRIPTS)/images.tcl
	IMAGE_ODB=$(TOP_BUILD)/3_place.odb IMAGE_VIEW=cells IMAGE_FILE=$(abspath $(TOP_REPORTS))/placement.png \
	  $(TOP_IMAGE) $(TOP_SCRIPTS)/images.tcl
	test -s $(TOP_REPORTS)/floorplan.png && test -s $(TOP_REPORTS)/placement.png

# The routed top, with its wires and supply grid, for the documentation
image-top-route:
	@test -f $(TOP_BUILD)/6_final.odb || { echo "$(TOP_BUILD)/6_final.odb not found: run make final-top first"; exit 1; }
	IMAGE_ODB=$(TOP_BUILD)/6_final.odb IMAGE_VIEW=grid IMAGE_FILE=$(abspath doc/img/sterna_vsr_route.png) \
	  $(TOP_IMAGE) $(TOP_SCRIPTS)/images.tcl
	test -s doc/img/sterna_vsr_route.png

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
# The lane's top routing layer is the one its own stages set
LANE_MAX_LAYER := $(shell sed -n 's/.*set_routing_layers -signal Metal[0-9]*-\(Metal[0-9]*\).*/\1/p' \
                    flow/vsr_lane/setup.tcl | head -1)
TOP_CHECK = openroad -no_init -no_splash -exit

check-top: check-top-grid check-top-floorplan

check-top-grid: $(TOP_BUILD)/2_pdn.odb
	CHECK_ODB=$< $(TOP_CHECK) flow/checks/metal5_over_macros.tcl

check-top-floorplan: $(TOP_BUILD)/3_place.odb
	CHECK_ODB=$< LANE_ODB=$(LANE_ODB) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	  LANE_MAX_LAYER=$(LANE_MAX_LAYER) $(TOP_CHECK) flow/checks/floorplan_targets.tcl

# Stand-in for the sign-off command's rtl check of the top (signoff/pending,
# rows starting with 'tool:'). On the scan-stitched netlists of some layouts
# that check pairs registers wrongly, while on others of the same
# synthesized netlist it passes. The stand-in runs the same rtl check on the
# synthesized netlist, before scan insertion and layout, from a copy of the
# top's configuration that names a database of that netlist. With the
# sign-off run's equiv check (final netlist against the synthesized one),
# it connects the final netlist to the RTL. It passes only on the check's
# PASS line and a verdict of SIGNOFF PARTIAL with exit status 0.
RTL_SYNTH_NETLIST ?= $(TOP_BUILD)/1_synth.v
RTL_SYNTH_DIR     ?= build/rtl_synth
RTL_SYNTH_OUT     ?= build/signoff/sterna_vsr_rtl_synth

check-top-rtl-synth: $(RTL_SYNTH_NETLIST) $(LANE_LEF)
	rm -rf $(RTL_SYNTH_DIR) && mkdir -p $(RTL_SYNTH_DIR)
	SYNTH_NETLIST=$(RTL_SYNTH_NETLIST) SYNTH_ODB=$(RTL_SYNTH_DIR)/synth.odb \
	  LANE_LEF=$(LANE_LEF) $(TOP_CHECK) flow/checks/synth_odb.tcl \
	  > $(RTL_SYNTH_DIR)/synth_odb.log 2>&1 || { cat $(RTL_SYNTH_DIR)/synth_odb.log; exit 1; }
	sed -e 's|^odb *=.*|odb   = "$(RTL_SYNTH_DIR)/synth.odb"|' signoff/sterna_vsr.toml \
	  > $(RTL_SYNTH_DIR)/sterna_vsr_synth.toml
	test $$(grep -c '^odb   = "$(RTL_SYNTH_DIR)/synth.odb"$$' $(RTL_SYNTH_DIR)/sterna_vsr_synth.toml) = 1
	signoff run $(RTL_SYNTH_DIR)/sterna_vsr_synth.toml --only rtl -j 2 --out $(RTL_SYNTH_OUT) \
	  > $(RTL_SYNTH_DIR)/rtl.log 2>&1; echo "exit status $$?" >> $(RTL_SYNTH_DIR)/rtl.log
	cat $(RTL_SYNTH_DIR)/rtl.log
	grep -q '^PASS  rtl ' $(RTL_SYNTH_DIR)/rtl.log
	grep -q '^SIGNOFF PARTIAL ' $(RTL_SYNTH_DIR)/rtl.log
	grep -q '^exit status 0$$' $(RTL_SYNTH_DIR)/rtl.log

# Each check must reject a copy of the database with faults put in on
# purpose, and name those faults. The target fails otherwise.
check-top-demo: $(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/3_place.odb
	mkdir -p $(TOP_BUILD)/demo
	CHECK_ODB=$(TOP_BUILD)/2_pdn.odb CHECK_OUT=$(TOP_BUILD)/demo/stripe.odb \
	  $(TOP_CHECK) flow/checks/add_test_stripe.tcl
	if CHECK_ODB=$(TOP_BUILD)/demo/stripe.odb $(TOP_CHECK) flow/checks/metal5_over_macros.tcl \
	  > $(TOP_BUILD)/demo/stripe.log; then cat $(TOP_BUILD)/demo/stripe.log; exit 1; fi
	grep "Metal5 shape on VDD" $(TOP_BUILD)/demo/stripe.log
	CHECK_ODB=$(TOP_BUILD)/3_place.odb CHECK_OUT=$(TOP_BUILD)/demo/spoiled.odb \
	  $(TOP_CHECK) flow/checks/spoil_floorplan.tcl
	if CHECK_ODB=$(TOP_BUILD)/demo/spoiled.odb LANE_ODB=$(LANE_ODB) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	  LANE_MAX_LAYER=$(LANE_MAX_LAYER) $(TOP_CHECK) flow/checks/floorplan_targets.tcl \
	  > $(TOP_BUILD)/demo/spoiled.log; then cat $(TOP_BUILD)/demo/spoiled.log; exit 1; fi
	grep -E "^(macro_orientation|lane_orientation|pin_sides) +FAIL" $(TOP_BUILD)/demo/spoiled.log
	test $$(grep -cE "^(macro_orientation|lane_orientation|pin_sides) +FAIL" $(TOP_BUILD)/demo/spoiled.log) = 3

clean-top:
	rm -rf $(TOP_BUILD)/2_*.odb $(TOP_BUILD)/3_*.odb $(TOP_BUILD)/4_*.odb \
	       $(TOP_REPORTS) $(TOP_LOGS) $(TOP_STAMPS)

# ---------------------------------------------------------------------------
# Hold delay cells by class
# ---------------------------------------------------------------------------
# Every delay cell of the final top, assigned to the worst hold path through
# it without the delay cells, by launching group, capturing group and
# endpoint kind (flow/reports/delay_cells.tcl and delay_classes.py). Two
# sessions per mode, one thread each. CLASSES_TITLE heads the table.
# It reads the final database as it stands and never rebuilds it: a layout
# target here would renew the route's stamp, which holds the thread count,
# and route the top again in a build of make signoff run at another count.
# image-top-route reads it the same way.
CLASSES_DIR   ?= build/hold_classes
CLASSES_PARTS := func.0 func.1 shift.0 shift.1
CLASSES_TITLE ?= Delay cells by class
CLASSES_SOURCE ?= the final top of this build

$(CLASSES_DIR)/%.tsv: flow/reports/delay_cells.tcl
	@for file in $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef; do \
	  test -f $$file || { echo "$$file not found: run make final-top first"; exit 1; }; done
	mkdir -p $(@D)
	mode=$$(echo $* | cut -d. -f1); part=$$(echo $* | cut -d. -f2); \
	TOP_CORNERS="slow fast" CELL_SDC=constraints/sterna_vsr.$$mode.sdc CELL_OUT=$@.new \
	  CELL_PART=$$part CELL_PARTS=2 $(TOP_ENV) \
	  openroad -no_init -no_splash -exit -threads 1 -log $(@D)/$*.log flow/reports/delay_cells.tcl
	grep -q "FLW-0202" $(@D)/$*.log
	mv $@.new $@

.PHONY: hold-classes
hold-classes:
	rm -rf $(CLASSES_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(THREADS) \
	  $(CLASSES_PARTS:%=$(CLASSES_DIR)/%.tsv)
	python3 flow/reports/delay_classes.py $(CLASSES_DIR) --title "$(CLASSES_TITLE)" --source "$(CLASSES_SOURCE)" \
	  --cells $(CLASSES_DIR)/cells.txt > $(CLASSES_DIR)/classes.rst
	cat $(CLASSES_DIR)/classes.rst
