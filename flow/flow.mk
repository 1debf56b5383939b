# ===========================================================================
# flow.mk : synthesis of both levels and the lane through placement
# ===========================================================================

LANE_BUILD   ?= build/vsr_lane
SYNTH_TOP    ?= build/sterna_vsr
LANE_SCRIPTS := flow/vsr_lane
LANE_LOGS    := $(LANE_BUILD)/logs
STAMPS       := build/stamps

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------
LANE_TIMING_DRIVEN   ?= 1
LANE_ABSTRACT_SOURCE ?= 6_final

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)
ORFS_RESULTS = orfs/results/ihp-sg13g2/$(1)/base

LANE_ENV = LANE_BUILD=$(LANE_BUILD) LANE_SDC=constraints/vsr_lane.func.sdc \
           LANE_CORNERS="slow fast" LANE_TIMING_DRIVEN=$(LANE_TIMING_DRIVEN) \
           LANE_ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE)
SPARE_SCRIPTS := flow/spares/spares.tcl flow/spares/spare_sites.py flow/spares/spare_distance.py
LANE_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL  := $(call json_files,designs/vsr_lane.json)
TOP_RTL   := $(filter-out $(filter-out rtl/vsr_clock_gate.sv,$(LANE_RTL)), \
               $(call json_files,design.json))
LANE_VIEWS = $(LANE_BUILD)/vsr_lane.lef $(LANE_BUILD)/vsr_lane_slow.lib \
             $(LANE_BUILD)/vsr_lane_typ.lib $(LANE_BUILD)/vsr_lane_fast.lib

.PHONY: synth-lane floorplan-lane place-lane abstract-lane synth-top ci-flow \
        clean-lane clean-synth-top FORCE

synth-lane:     $(LANE_BUILD)/1_synth.v
floorplan-lane: $(LANE_BUILD)/2_floorplan.odb
place-lane:     $(LANE_BUILD)/3_place.odb
abstract-lane:  $(LANE_VIEWS)
synth-top:      $(SYNTH_TOP)/1_synth.v

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes. Stages depend on stamps, so a fresh checkout with new file
# dates rebuilds nothing whose inputs are unchanged. Steps of make signoff
# run sub-makes side by side, and each one renews the stamps of the stages
# it reads: the new stamp is written under a name of its own process
# (shell PID) and moved into place, so that two sub-makes never remove
# each other's file (release-make-6 failed a step on a shared name).
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(STAMPS)/synth-lane: FORCE
	$(call stamp,$(LANE_RTL) designs/vsr_lane.json flow/vsr_lane/config.mk \
	             constraints/vsr_lane.func.sdc)

$(STAMPS)/floorplan-lane: $(LANE_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/floorplan.tcl $(LANE_SCRIPTS)/setup.tcl \
	             constraints/vsr_lane.func.sdc)

$(STAMPS)/place-lane: $(LANE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/place.tcl $(LANE_SCRIPTS)/setup.tcl $(SPARE_SCRIPTS) \
	             constraints/vsr_lane.func.sdc,LANE_TIMING_DRIVEN=$(LANE_TIMING_DRIVEN))

$(STAMPS)/abstract-lane: $(LANE_BUILD)/$(LANE_ABSTRACT_SOURCE).odb FORCE
	$(call stamp,$< $(LANE_SCRIPTS)/abstract.tcl $(LANE_SCRIPTS)/setup.tcl flow/views/port_clocks.tcl,$(LANE_ABSTRACT_SOURCE))

# The top's synthesis reads the lane as a black box, so it follows only the
# lane's pins, not its timing
$(LANE_BUILD)/vsr_lane.ports: $(LANE_VIEWS)
	grep -o 'pin *( *"\?[^)"]*"\?)\|direction *: *[a-z]*' $(LANE_BUILD)/vsr_lane_slow.lib > $@.new
	test -s $@.new
	mv $@.new $@

$(STAMPS)/synth-top: $(LANE_BUILD)/vsr_lane.ports FORCE
	$(call stamp,$(TOP_RTL) $(LANE_BUILD)/vsr_lane.ports design.json designs/vsr_lane.json \
	             flow/sterna_vsr/config.mk constraints/sterna_vsr.func.sdc)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(LANE_BUILD)/1_synth.v: $(STAMPS)/synth-lane
	rm -rf $(LANE_BUILD)/orfs
	mkdir -p $(LANE_LOGS)
	$(ORFS) DESIGN_CONFIG=flow/vsr_lane/config.mk \
	        WORK_HOME=$(abspath $(LANE_BUILD))/orfs synth
	cp $(LANE_BUILD)/$(call ORFS_RESULTS,vsr_lane)/1_2_yosys.v $@
	cp $(LANE_BUILD)/orfs/reports/ihp-sg13g2/vsr_lane/base/synth_stat.txt \
	   $(LANE_LOGS)/1_synth_stat.txt

$(SYNTH_TOP)/1_synth.v: $(STAMPS)/synth-top
	rm -rf $(SYNTH_TOP)/orfs
	mkdir -p $(SYNTH_TOP)/logs
	$(ORFS) DESIGN_CONFIG=flow/sterna_vsr/config.mk \
	        LANE_BUILD=$(abspath $(LANE_BUILD)) \
	        WORK_HOME=$(abspath $(SYNTH_TOP))/orfs synth
	cp $(SYNTH_TOP)/$(call ORFS_RESULTS,sterna_vsr)/1_2_yosys.v $@
	cp $(SYNTH_TOP)/orfs/reports/ihp-sg13g2/sterna_vsr/base/synth_stat.txt \
	   $(SYNTH_TOP)/logs/1_synth_stat.txt

# ---------------------------------------------------------------------------
# Lane floorplan, placement and abstract
# ---------------------------------------------------------------------------
$(LANE_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan-lane
	mkdir -p $(LANE_LOGS)
	$(LANE_ENV) $(LANE_OPENROAD) -log $(LANE_LOGS)/2_floorplan.log \
	  $(LANE_SCRIPTS)/floorplan.tcl

$(LANE_BUILD)/3_place.odb: $(STAMPS)/place-lane
	$(LANE_ENV) $(LANE_OPENROAD) -log $(LANE_LOGS)/3_place.log \
	  $(LANE_SCRIPTS)/place.tcl

# Each view is written in a session of its own. With several corners loaded,
# every view would get the slow corner's clock-to-output.
$(LANE_VIEWS) &: $(STAMPS)/abstract-lane
	$(LANE_ENV) LANE_VIEW=lef LANE_CORNERS=slow $(LANE_OPENROAD) \
	  -log $(LANE_LOGS)/4_abstract_lef.log $(LANE_SCRIPTS)/abstract.tcl
	for corner in slow typ fast; do \
	  $(LANE_ENV) LANE_VIEW=$$corner LANE_CORNERS=$$corner $(LANE_OPENROAD) \
	    -log $(LANE_LOGS)/4_abstract_$$corner.log $(LANE_SCRIPTS)/abstract.tcl; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The placed lane in both modes: no unconstrained endpoint or port, no
# constraint that matches nothing, legal cells and macros, every supply pin
# on the grid. The top's netlist is built too, for its early sign-off run.
ci-flow: $(LANE_BUILD)/3_place.odb $(SYNTH_TOP)/1_synth.v
	for mode in func shift; do \
	  $(LANE_ENV) LANE_SDC=constraints/vsr_lane.$$mode.sdc $(LANE_OPENROAD) \
	    -log $(LANE_LOGS)/ci_check_$$mode.log $(LANE_SCRIPTS)/check.tcl || exit 1; \
	done

clean-lane:
	rm -rf $(LANE_BUILD) $(STAMPS)/*-lane

clean-synth-top:
	rm -rf $(SYNTH_TOP)/orfs $(SYNTH_TOP)/1_synth.v $(SYNTH_TOP)/logs/1_* \
	       $(STAMPS)/synth-top
