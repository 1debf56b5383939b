# ===========================================================================
# views.mk : hand-off views of the lane and the top
# ===========================================================================

VIEWS_DIR       ?= build/views
VIEWS_LANE_FROM ?= $(LANE_BUILD)
VIEWS_TOP_FROM  ?= $(TOP_BUILD)
VIEWS_RCX_RULES ?= $(TOP_PLATFORM)/rcx_patterns.rules
VIEWS_SCRIPTS   := flow/views
VIEWS_CORNERS   := slow typ fast
VIEWS_MODES     := func shift

# The final databases are named by absolute path, which no rule of the
# layout stages matches, so make views never starts those stages. Run
# final-lane and final-top first.
VIEWS_LANE_FINAL = $(abspath $(VIEWS_LANE_FROM))
VIEWS_TOP_FINAL  = $(abspath $(VIEWS_TOP_FROM))

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 1
VIEWS_CHECK    = python3 $(VIEWS_SCRIPTS)/check_view.py
VIEWS_REPORTS  := flow/reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The kit has no SRAM view at -40 C, so the fast corner takes its -55 C one.
# The RC factors scale the capacitance of the nominal extraction.
VIEWS_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELLS_typ  := sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_SRAM_slow  := RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_SRAM_typ   := RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
VIEWS_SRAM_fast  := RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEWS_RC_slow    := 1.12
VIEWS_RC_typ     := 1.00
VIEWS_RC_fast    := 0.88

# Header line of the views that rest on the scaled extraction
VIEWS_NOTE_slow  := Estimate: max RC, the kit's nominal extraction with every capacitance x 1.12
VIEWS_NOTE_fast  := Estimate: min RC, the kit's nominal extraction with every capacitance x 0.88

# ---------------------------------------------------------------------------
# Libraries of each level
# ---------------------------------------------------------------------------
# The top reads the lane's hand-off Liberty of the same corner, so that its
# own view rests on the lane view that goes out with it
VIEWS_LIBS_vsr_lane   = $(TOP_PLATFORM)/lib/$(VIEWS_CELLS_$(1))
VIEWS_LIBS_sterna_vsr = $(TOP_PLATFORM)/lib/$(VIEWS_CELLS_$(1)) \
                        $(VIEWS_DIR)/lib/$(VIEWS_SRAM_$(1)) \
                        $(VIEWS_DIR)/vsr_lane/vsr_lane_$(1).lib

# The same fix of A_DOUT's max_capacitance as the top's run-time copies
$(VIEWS_DIR)/lib/%.lib: $(TOP_PLATFORM)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@.new
	grep -q 'max_capacitance  : 0.064' $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Checks of each level
# ---------------------------------------------------------------------------
VIEWS_CLOCKS_vsr_lane      := clk
VIEWS_CLOCKS_sterna_vsr    := clk lite_clk
VIEWS_MACROS_vsr_lane      :=
VIEWS_MACROS_sterna_vsr    := vsr_lane=4 RM_IHPSG13_1P_512x64_c2_bm_bist=16
VIEWS_SUPPLY_vsr_lane      := TopMetal1
VIEWS_SUPPLY_sterna_vsr    := TopMetal2
VIEWS_BLOCKED_vsr_lane     := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_BLOCKED_sterna_vsr   := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
VIEWS_SCAN_EN_func         := 0
VIEWS_SCAN_EN_shift        := 1

# Layout or obstructions outside the outline fail the LEF and GDS checks.
# VIEWS_OVERHANG (um) lets a known overhang through, and the checks still
# print it.
VIEWS_OVERHANG ?= 0

# ---------------------------------------------------------------------------
# Views of one level
# ---------------------------------------------------------------------------
# $(1) level, $(2) folder of its final database. Every view is written from
# 6_final.odb in a session of its own and checked before it is kept.
define views_level
VIEWS_ALL += $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v \
             $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.lib) \
             $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef) \
             $(VIEWS_MODES:%=$(VIEWS_DIR)/$(1)/$(1).%.sdc)

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/logs/$(1).ports $(VIEWS_DIR)/$(1)/logs/$(1).nets &: \
    $(2)/6_final.odb $(VIEWS_SCRIPTS)/netlist.tcl
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$(VIEWS_DIR)/$(1)/$(1).v \
	  VIEW_PORTS=$(VIEWS_DIR)/$(1)/logs/$(1).ports VIEW_NETS=$(VIEWS_DIR)/$(1)/logs/$(1).nets \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/netlist.log $(VIEWS_SCRIPTS)/netlist.tcl
	$(VIEWS_CHECK) v $(VIEWS_DIR)/$(1)/$(1).v --design $(1) \
	  --ports $(VIEWS_DIR)/$(1)/logs/$(1).ports --cells $(VIEWS_MACROS_$(1))

$(VIEWS_DIR)/$(1)/$(1).lef: $(2)/6_final.odb $(VIEWS_SCRIPTS)/lef.tcl $(VIEWS_DIR)/$(1)/logs/$(1).ports
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$$@.new \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/lef.log $(VIEWS_SCRIPTS)/lef.tcl
	$(VIEWS_CHECK) lef $$@.new --design $(1) --ports $(VIEWS_DIR)/$(1)/logs/$(1).ports \
	  --supply-layer $(VIEWS_SUPPLY_$(1)) --blocked $(VIEWS_BLOCKED_$(1)) --overhang $(VIEWS_OVERHANG) \
	  | tee $(VIEWS_DIR)/$(1)/logs/lef_check.txt
	mv $$@.new $$@

$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1).lef
	cp $(2)/6_final.gds $$@.new
	$(VIEWS_CHECK) gds $$@.new --design $(1) --ports $(VIEWS_DIR)/$(1)/logs/$(1).ports \
	  --cells $(VIEWS_MACROS_$(1)) --lef $(VIEWS_DIR)/$(1)/$(1).lef --overhang $(VIEWS_OVERHANG) \
	  | tee $(VIEWS_DIR)/$(1)/logs/gds_check.txt
	mv $$@.new $$@

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(1),$(2),$(corner))))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(1),$(2),$(mode))))
endef

# ---------------------------------------------------------------------------
# Parasitics and Liberty of one corner
# ---------------------------------------------------------------------------
# $(1) level, $(2) folder of its final database, $(3) corner. The Liberty
# view is timed with the functional SDC and the corner's own parasitics,
# and its clock tree arcs span the port registers' clock arrivals of the
# same session (logs/liberty_CORNER.clocks).
define views_corner
$(VIEWS_DIR)/$(1)/$(1)_$(3).spef: $(2)/6_final.odb $(VIEWS_SCRIPTS)/spef.tcl \
    $(VIEWS_DIR)/$(1)/logs/$(1).ports $(VIEWS_DIR)/$(1)/logs/$(1).nets
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$$@.raw VIEW_RC_FACTOR=$(VIEWS_RC_$(3)) \
	  VIEW_RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/spef_$(3).log $(VIEWS_SCRIPTS)/spef.tcl
	{ $(if $(VIEWS_NOTE_$(3)),echo "// $(VIEWS_NOTE_$(3))";) cat $$@.raw; } > $$@.new
	rm $$@.raw
	$(VIEWS_CHECK) spef $$@.new --design $(1) --ports $(VIEWS_DIR)/$(1)/logs/$(1).ports \
	  --nets $(VIEWS_DIR)/$(1)/logs/$(1).nets
	mv $$@.new $$@

$(VIEWS_DIR)/$(1)/$(1)_$(3).lib: $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1)_$(3).spef \
    $(call VIEWS_LIBS_$(1),$(3)) constraints/$(1).func.sdc \
    $(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_SCRIPTS)/load.tcl $(VIEWS_SCRIPTS)/port_clocks.tcl
	VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef \
	  VIEW_LIBS="$(call VIEWS_LIBS_$(1),$(3))" VIEW_SDC=constraints/$(1).func.sdc \
	  VIEW_DESIGN=$(1) VIEW_LIBRARY=$(1)_$(3) VIEW_OUT=$$@.raw \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/liberty_$(3).log $(VIEWS_SCRIPTS)/liberty.tcl
	{ $(if $(VIEWS_NOTE_$(3)),echo "/* $(VIEWS_NOTE_$(3)) */";) cat $$@.raw; } > $$@.new
	rm $$@.raw
	$(VIEWS_CHECK) lib $$@.new --design $(1) --ports $(VIEWS_DIR)/$(1)/logs/$(1).ports \
	  --library $(1)_$(3) --clocks $(VIEWS_CLOCKS_$(1))
	mv $$@.raw.sdc $(VIEWS_DIR)/$(1)/logs/liberty_$(3).sdc
	mv $$@.raw.clocks $(VIEWS_DIR)/$(1)/logs/liberty_$(3).clocks
	mv $$@.new $$@

# Port register clock arrivals measured again for make view-arcs, in a
# session of the final database with the view's own constraints
$(VIEWS_DIR)/$(1)/logs/arcs_$(3).tsv: $(VIEWS_DIR)/$(1)/$(1)_$(3).lib \
    $(VIEWS_REPORTS)/view_arcs.tcl $(VIEWS_SCRIPTS)/port_clocks.tcl $(VIEWS_SCRIPTS)/load.tcl
	VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef \
	  VIEW_LIBS="$(call VIEWS_LIBS_$(1),$(3))" VIEW_SDC=$(VIEWS_DIR)/$(1)/logs/liberty_$(3).sdc \
	  VIEW_OUT=$$@.new \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/arcs_$(3).log $(VIEWS_REPORTS)/view_arcs.tcl
	mv $$@.new $$@
endef

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------
# $(1) level, $(2) folder of its final database, $(3) mode. The budgets are
# placed against the mean clock arrival of the slow corner.
define views_mode
$(VIEWS_DIR)/$(1)/$(1).$(3).sdc: $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1)_slow.spef \
    $(call VIEWS_LIBS_$(1),slow) constraints/$(1).$(3).sdc \
    $(VIEWS_SCRIPTS)/sdc.tcl $(VIEWS_SCRIPTS)/load.tcl
	VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow.spef \
	  VIEW_LIBS="$(call VIEWS_LIBS_$(1),slow)" VIEW_SDC=constraints/$(1).$(3).sdc \
	  VIEW_OUT=$$@.new \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/sdc_$(3).log $(VIEWS_SCRIPTS)/sdc.tcl
	$(VIEWS_CHECK) sdc $$@.new --design $(1) --ports $(VIEWS_DIR)/$(1)/logs/$(1).ports \
	  --clocks $(VIEWS_CLOCKS_$(1)) --scan-enable $(VIEWS_SCAN_EN_$(3))
	mv $$@.new $$@
endef

VIEWS_ALL :=
$(eval $(call views_level,vsr_lane,$(VIEWS_LANE_FINAL)))
$(eval $(call views_level,sterna_vsr,$(VIEWS_TOP_FINAL)))

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------
# The sessions run in parallel in a second make, one thread each
.PHONY: views views-files

views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(THREADS) views-files
	@echo "VIEWS DONE: $(VIEWS_DIR)"

views-files: $(VIEWS_ALL)

# ---------------------------------------------------------------------------
# Clock tree arcs against the port registers
# ---------------------------------------------------------------------------
# Table of each view's clock tree arcs beside the port registers' clock
# arrivals, in the views folder. Fails on any arc that differs.
VIEWS_ARCS = $(foreach level,vsr_lane sterna_vsr,$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(level)/logs/arcs_%.tsv))

.PHONY: view-arcs view-arcs-files

view-arcs:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(THREADS) view-arcs-files
	python3 $(VIEWS_REPORTS)/view_arcs.py --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS) \
	  --level vsr_lane $(VIEWS_CLOCKS_vsr_lane) --level sterna_vsr $(VIEWS_CLOCKS_sterna_vsr) \
	  --out $(VIEWS_DIR)/view_arcs.rst

view-arcs-files: $(VIEWS_ARCS)

# ---------------------------------------------------------------------------
# Partition budgets
# ---------------------------------------------------------------------------
# Tables of port slack by interface and the lane boundary in flat timing,
# from the output folders of the sign-off runs and of make flat-sta. The run
# names only label the tables.
BUDGETS_TOP_OUT  ?= build/signoff/sterna_vsr
BUDGETS_LANE_OUT ?= build/signoff/vsr_lane
BUDGETS_FLAT     ?= $(FLAT_BUILD)
BUDGETS_TOP_RUN  ?= top run
BUDGETS_LANE_RUN ?= lane run
BUDGETS_FLAT_RUN ?= flat run

.PHONY: budgets

budgets:
	mkdir -p $(VIEWS_DIR)
	python3 $(VIEWS_SCRIPTS)/budgets.py --top $(BUDGETS_TOP_OUT) --lane $(BUDGETS_LANE_OUT) \
	  --flat $(BUDGETS_FLAT) --lane-views $(LANE_BUILD) --work $(VIEWS_DIR)/budgets --jobs $(THREADS) \
	  --top-run "$(BUDGETS_TOP_RUN)" --lane-run "$(BUDGETS_LANE_RUN)" --flat-run "$(BUDGETS_FLAT_RUN)" \
	  | tee $(VIEWS_DIR)/budgets.txt

# ---------------------------------------------------------------------------
# Lane port split
# ---------------------------------------------------------------------------
# The top's setup slack at each lane pin less the lane's own slack at that
# port, from the two sign-off runs: the top's side with the lane at its full
# share. The demo gives the top 1.0 ns of every port and must fail.
LANE_BUDGETS_DIR ?= build/lane_budgets

.PHONY: lane-budgets lane-budgets-demo

lane-budgets:
	mkdir -p $(LANE_BUDGETS_DIR)
	python3 $(VIEWS_SCRIPTS)/lane_budgets.py --top $(BUDGETS_TOP_OUT) --lane $(BUDGETS_LANE_OUT) \
	  --lane-views $(LANE_BUILD) --work $(LANE_BUDGETS_DIR)/run --jobs $(THREADS) \
	  | tee $(LANE_BUDGETS_DIR)/lane_budgets.txt

lane-budgets-demo:
	mkdir -p $(LANE_BUDGETS_DIR)
	if python3 $(VIEWS_SCRIPTS)/lane_budgets.py --top $(BUDGETS_TOP_OUT) --lane $(BUDGETS_LANE_OUT) \
	     --lane-views $(LANE_BUILD) --lane-sdc tests/cases/lane_budgets/vsr_lane.func.sdc \
	     --work $(LANE_BUDGETS_DIR)/demo --jobs $(THREADS) > $(LANE_BUDGETS_DIR)/demo.txt 2>&1; then \
	  echo "lane-budgets-demo: the check passed a split that leaves the top 1.0 ns"; exit 1; \
	fi
	grep -q "lane-budgets: FAIL" $(LANE_BUDGETS_DIR)/demo.txt || \
	  { echo "lane-budgets-demo: the check stopped without a verdict"; tail -n 5 $(LANE_BUDGETS_DIR)/demo.txt; exit 1; }
	echo "lane-budgets-demo: the check fails as it must"
