# ===========================================================================
# clock_slew.mk : clock slew of both levels from the views
# ===========================================================================

CLOCK_SLEW_VIEWS   ?= build/views
CLOCK_SLEW_BUILD   ?= build/clock_slew
CLOCK_SLEW_LEVELS  ?= sterna_vsr vsr_lane
CLOCK_SLEW_MODES   ?= func shift
CLOCK_SLEW_CORNERS ?= slow typ fast
CLOCK_SLEW_JOBS    ?= $(THREADS)
CLOCK_SLEW_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOCK_SLEW_SCRIPT  := flow/reports/clock_slew.tcl

# CLOCK_SLEW_LIMIT (ns) is used for a clock whose SDC sets no limit, such as
# the views of release 1.1. Where the SDC sets one, it can only tighten it.
CLOCK_SLEW_LIMIT ?=

# ---------------------------------------------------------------------------
# Libraries and instances of each level
# ---------------------------------------------------------------------------
# The kit has no SRAM view at -40 C, so the fast corner reads the -55 C one
CLOCK_SLEW_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C.lib
CLOCK_SLEW_CELLS_typ  := sg13g2_stdcell_typ_1p20V_25C.lib
CLOCK_SLEW_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C.lib
CLOCK_SLEW_SRAM_slow  := RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_SLEW_SRAM_typ   := RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
CLOCK_SLEW_SRAM_fast  := RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# The flow's own copies of the Liberty, which sign-off reads too
CLOCK_SLEW_LIBS_vsr_lane   = $(CLOCK_SLEW_LIB_DIR)/$(CLOCK_SLEW_CELLS_$(1))
CLOCK_SLEW_LIBS_sterna_vsr = $(CLOCK_SLEW_LIB_DIR)/$(CLOCK_SLEW_CELLS_$(1)) \
                             $(CLOCK_SLEW_LIB_DIR)/$(CLOCK_SLEW_SRAM_$(1))

# The top is timed flat, with the lane's netlist and SPEF in every lane
CLOCK_SLEW_BLOCKS_vsr_lane   :=
CLOCK_SLEW_BLOCKS_sterna_vsr := u_lane0 u_lane1 u_lane2 u_lane3

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# One sta session for each level, mode and corner, each with one thread.
# A session folder is named LEVEL/MODE_CORNER.
CLOCK_SLEW_SESSIONS := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(CLOCK_SLEW_MODES),\
                         $(foreach corner,$(CLOCK_SLEW_CORNERS),$(level)/$(mode)_$(corner))))

clock_slew_level  = $(patsubst %/,%,$(dir $(1)))
clock_slew_mode   = $(firstword $(subst _, ,$(notdir $(1))))
clock_slew_corner = $(lastword $(subst _, ,$(notdir $(1))))

# Environment of one session: level, mode, corner and output folder
clock_slew_env = CLOCK_SLEW_DESIGN=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) \
                 CLOCK_SLEW_OUT=$(4) CLOCK_SLEW_LIBS="$(call CLOCK_SLEW_LIBS_$(1),$(3))" \
                 CLOCK_SLEW_NETLIST=$(CLOCK_SLEW_VIEWS)/$(1)/$(1).v \
                 CLOCK_SLEW_SPEF=$(CLOCK_SLEW_VIEWS)/$(1)/$(1)_$(3).spef \
                 CLOCK_SLEW_SDC=$(CLOCK_SLEW_VIEWS)/$(1)/$(1).$(2).sdc \
                 CLOCK_SLEW_BLOCKS="$(CLOCK_SLEW_BLOCKS_$(1))" \
                 CLOCK_SLEW_BLOCK_NETLIST=$(CLOCK_SLEW_VIEWS)/vsr_lane/vsr_lane.v \
                 CLOCK_SLEW_BLOCK_SPEF=$(CLOCK_SLEW_VIEWS)/vsr_lane/vsr_lane_$(3).spef \
                 CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)

CLOCK_SLEW_STA = sta -no_init -no_splash -threads 1 -exit $(CLOCK_SLEW_SCRIPT)

# A session that stops before its verdict leaves no row of its own, so the
# row is written here with the session's message. Its exit status is kept
# for the verdict of the target.
$(CLOCK_SLEW_BUILD)/%/status:
	mkdir -p $(@D)
	rm -f $@ $(@D)/row.txt
	status=0; \
	$(call clock_slew_env,$(call clock_slew_level,$*),$(call clock_slew_mode,$*),$(call clock_slew_corner,$*),$(@D)) \
	  $(CLOCK_SLEW_STA) > $(@D)/sta.log 2>&1 || status=$$?; \
	if [ ! -s $(@D)/row.txt ]; then \
	  printf '%-10s %-5s %-6s %s\n' $(call clock_slew_level,$*) $(call clock_slew_mode,$*) \
	    $(call clock_slew_corner,$*) "ERROR  $$(grep -m1 '^CLOCK SLEW FAIL' $(@D)/sta.log || echo 'no verdict')" \
	    > $(@D)/row.txt; \
	fi; \
	echo $$status > $@

# ---------------------------------------------------------------------------
# Summary and verdict
# ---------------------------------------------------------------------------
# The sessions run in parallel in a second make, which reads the make file
# that this one was started with. The summary is written in full before the
# verdict, which fails on any session that did not pass.
.PHONY: clock-slew clock-slew-demo

clock-slew:
	rm -f $(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW_BUILD)/%/status)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(CLOCK_SLEW_JOBS) \
	  $(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW_BUILD)/%/status)
	{ printf '%-10s %-5s %-6s %7s %8s %8s %8s %8s %8s %8s %8s %8s %7s %5s %-7s  %s\n' \
	    "" "" "" limit port buffer gate trim lane sram register other network over "" "worst pin"; \
	  printf '%-10s %-5s %-6s %7s %8s %8s %8s %8s %8s %8s %8s %8s %7s %5s %-7s  %s\n' \
	    level mode corner ns "worst ns" "worst ns" "worst ns" "worst ns" "worst ns" "worst ns" \
	    "worst ns" "worst ns" pins pins verdict "(kind)"; \
	  cat $(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW_BUILD)/%/row.txt); } > $(CLOCK_SLEW_BUILD)/summary.txt
	cat $(CLOCK_SLEW_BUILD)/summary.txt
	failed=0; \
	for session in $(CLOCK_SLEW_SESSIONS); do \
	  if [ "$$(cat $(CLOCK_SLEW_BUILD)/$$session/status)" != 0 ] \
	     || ! grep -q ' PASS  ' $(CLOCK_SLEW_BUILD)/$$session/row.txt; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then \
	  echo "CLOCK SLEW FAIL: $$failed of $(words $(CLOCK_SLEW_SESSIONS)) sessions, see $(CLOCK_SLEW_BUILD)/summary.txt"; \
	  exit 1; \
	fi
	@echo "CLOCK SLEW PASS: $(words $(CLOCK_SLEW_SESSIONS)) sessions"

# ---------------------------------------------------------------------------
# Failing inputs
# ---------------------------------------------------------------------------
# The lane's functional view at the typical corner, read with its SDC
# changed, in three cases that must each stop the session with their own
# message. The override is left empty, so the limit comes from the SDC
# alone. The target fails otherwise.
#   tight      a clock limit of CLOCK_SLEW_DEMO_LIMIT, below the slew at
#              every register clock pin
#   slow_edge  the SDC's own limit with a clk input transition of
#              CLOCK_SLEW_DEMO_EDGE, over the limit at the port and at the
#              pin buffer's input, while the tree restores the edge before
#              every register clock pin. The port's driving cell is taken
#              out, because the timer keeps it ahead of the transition.
#   no_limit   no clock limit at all
CLOCK_SLEW_DEMO       := $(CLOCK_SLEW_BUILD)/demo
CLOCK_SLEW_DEMO_LIMIT ?= 0.020
CLOCK_SLEW_DEMO_EDGE  ?= 0.300
CLOCK_SLEW_DEMO_SDC   := $(CLOCK_SLEW_VIEWS)/vsr_lane/vsr_lane.func.sdc
clock_slew_demo = $(call clock_slew_env,vsr_lane,func,typ,$(CLOCK_SLEW_DEMO)/$(1)) \
                  CLOCK_SLEW_SDC=$(CLOCK_SLEW_DEMO)/$(1).sdc CLOCK_SLEW_LIMIT=

clock-slew-demo:
	mkdir -p $(CLOCK_SLEW_DEMO)
	grep -v '^set_max_transition .*-clock_path' $(CLOCK_SLEW_DEMO_SDC) > $(CLOCK_SLEW_DEMO)/no_limit.sdc
	{ cat $(CLOCK_SLEW_DEMO)/no_limit.sdc; \
	  echo 'set_max_transition $(CLOCK_SLEW_DEMO_LIMIT) -clock_path [get_clocks clk]'; } \
	  > $(CLOCK_SLEW_DEMO)/tight.sdc
	{ grep -v '^set_driving_cell .*\[get_ports {clk}\]$$' $(CLOCK_SLEW_DEMO_SDC); \
	  echo 'set_input_transition $(CLOCK_SLEW_DEMO_EDGE) [get_ports clk]'; } \
	  > $(CLOCK_SLEW_DEMO)/slow_edge.sdc
	if $(call clock_slew_demo,tight) $(CLOCK_SLEW_STA) > $(CLOCK_SLEW_DEMO)/tight.log 2>&1; then exit 1; fi
	grep "^Limit of clk .* from the SDC$$" $(CLOCK_SLEW_DEMO)/tight.log
	grep "^CLOCK SLEW FAIL: [1-9][0-9]* clock network pins over the limit (.*register clock pin [1-9]" \
	  $(CLOCK_SLEW_DEMO)/tight.log
	grep ' FAIL  ' $(CLOCK_SLEW_DEMO)/tight/row.txt
	if $(call clock_slew_demo,slow_edge) $(CLOCK_SLEW_STA) > $(CLOCK_SLEW_DEMO)/slow_edge.log 2>&1; then exit 1; fi
	grep "^Limit of clk .* from the SDC$$" $(CLOCK_SLEW_DEMO)/slow_edge.log
	grep "^CLOCK SLEW FAIL: [1-9][0-9]* clock network pins over the limit (.*clock port 1" \
	  $(CLOCK_SLEW_DEMO)/slow_edge.log | grep -v 'register clock pin'
	grep ' FAIL  ' $(CLOCK_SLEW_DEMO)/slow_edge/row.txt
	if $(call clock_slew_demo,no_limit) $(CLOCK_SLEW_STA) > $(CLOCK_SLEW_DEMO)/no_limit.log 2>&1; then exit 1; fi
	grep "^CLOCK SLEW FAIL: limits: the SDC sets no clock slew limit for clk" $(CLOCK_SLEW_DEMO)/no_limit.log
	test ! -e $(CLOCK_SLEW_DEMO)/no_limit/row.txt
	@echo "CLOCK SLEW DEMO DONE"
