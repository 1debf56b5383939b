# ===========================================================================
# flat.mk : flat timing of the top and its four lanes
# ===========================================================================

FLAT_BUILD   ?= build/flat
FLAT_DESIGN  ?= sterna_vsr
FLAT_BLOCKS  ?= u_lane0 u_lane1 u_lane2 u_lane3
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SCRIPT  := flow/flat/flat_sta.tcl
FLAT_VERDICT := flow/flat/verdict.awk

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
# FLAT_FROM=signoff takes both levels from the sign-off runs' own layout
# netlists and extraction, max RC at the slow corner and min RC at the fast
# one. The lane flow writes a single SPEF from the nominal rules.
FLAT_FROM ?= flow

ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_OUT  ?= build/signoff/sterna_vsr
FLAT_LANE_OUT ?= build/signoff/vsr_lane

FLAT_TOP_NETLIST     ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_TOP_SPEF_slow   ?= $(FLAT_TOP_OUT)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast   ?= $(FLAT_TOP_OUT)/parasitics/fast_1p32V_m40C.spef
FLAT_BLOCK_NETLIST   ?= $(FLAT_LANE_OUT)/layout/final.v
FLAT_BLOCK_SPEF_slow ?= $(FLAT_LANE_OUT)/parasitics/slow_1p08V_125C.spef
FLAT_BLOCK_SPEF_fast ?= $(FLAT_LANE_OUT)/parasitics/fast_1p32V_m40C.spef
else
FLAT_TOP_NETLIST     ?= $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF_slow   ?= $(TOP_BUILD)/6_final_slow.spef
FLAT_TOP_SPEF_fast   ?= $(TOP_BUILD)/6_final_fast.spef
FLAT_BLOCK_NETLIST   ?= $(LANE_BUILD)/6_final.v
FLAT_BLOCK_SPEF_slow ?= $(LANE_BUILD)/6_final.spef
FLAT_BLOCK_SPEF_fast ?= $(LANE_BUILD)/6_final.spef
endif

# ---------------------------------------------------------------------------
# Libraries and constraints
# ---------------------------------------------------------------------------
# The SRAM views are the run-time copies from top.mk. The kit's own files
# give A_DOUT a max_capacitance that the timer reads as 6.4e-14 pF.
FLAT_LIBS_slow ?= $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_LIB)
FLAT_LIBS_fast ?= $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM_LIB_FAST)

FLAT_SDC_func  ?= constraints/sterna_vsr.func.sdc
FLAT_SDC_shift ?= constraints/sterna_vsr.shift.sdc

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# One sta session for each mode and corner, each with a single thread
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_mode   = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

# Environment of one session: mode, corner and output folder
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_DESIGN=$(FLAT_DESIGN) \
           FLAT_BLOCKS="$(FLAT_BLOCKS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
           FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF_$(2)) \
           FLAT_SDC=$(FLAT_SDC_$(1))

FLAT_STA = sta -no_init -no_splash -threads 1 -exit $(FLAT_SCRIPT)

.PHONY: flat-sta flat-sta-demo flat-verdict-cases

$(FLAT_BUILD)/%/figures.txt: $(FLAT_LIBS_slow) $(FLAT_LIBS_fast) FORCE
	mkdir -p $(@D)
	rm -f $@ $(@D)/crossings.txt
	$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*),$(@D)) \
	  $(FLAT_STA) > $(@D)/sta.log 2>&1 || { tail -n 20 $(@D)/sta.log; exit 1; }
	test -s $@ && test -f $(@D)/crossings.txt && test -s $(@D)/boundary.txt

# ---------------------------------------------------------------------------
# Figures table and verdict
# ---------------------------------------------------------------------------
# The sessions run in parallel in a second make, which reads the make file
# that this one was started with. The table is written in full before the
# verdict, which fails on any setup or hold miss and on a session whose row
# is missing or unreadable.
flat-sta:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(THREADS) \
	  $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/figures.txt)
	{ printf '%-6s %-6s %9s %10s %6s %9s %10s %6s %9s %9s %9s %9s\n' \
	    "" "" setup setup setup hold hold hold "in" "in" out out; \
	  printf '%-6s %-6s %9s %10s %6s %9s %10s %6s %9s %9s %9s %9s\n' \
	    mode corner wns tns fail wns tns fail setup hold setup hold; \
	  cat $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/figures.txt); } > $(FLAT_BUILD)/figures.txt
	cat $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/crossings.txt) > $(FLAT_BUILD)/crossings.txt
	cat $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/boundary.txt) > $(FLAT_BUILD)/boundary.txt
	cat $(FLAT_BUILD)/crossings.txt $(FLAT_BUILD)/figures.txt
	awk -v sessions="$(FLAT_SESSIONS)" -f $(FLAT_VERDICT) $(FLAT_BUILD)/figures.txt \
	  | tee $(FLAT_BUILD)/verdict.txt

# ---------------------------------------------------------------------------
# Verdict cases
# ---------------------------------------------------------------------------
# Figures tables in tests/cases/flat_verdict. Only passing.txt may pass.
FLAT_CASES := tests/cases/flat_verdict

flat-verdict-cases:
	test -f $(FLAT_CASES)/passing.txt
	for table in $(FLAT_CASES)/*.txt; do \
	  if awk -v sessions="func_slow func_fast shift_slow shift_fast" -f $(FLAT_VERDICT) $$table \
	    > /dev/null; then result=pass; else result=fail; fi; \
	  case $$table in */passing.txt) expected=pass ;; *) expected=fail ;; esac; \
	  echo "$$result  $$table"; \
	  [ $$result = $$expected ]; \
	done
	@echo "FLAT VERDICT CASES DONE"

# ---------------------------------------------------------------------------
# Failing inputs
# ---------------------------------------------------------------------------
# Each faulty input must stop the session with its own message: a missing
# lane netlist, a lane SPEF without its second net, an SDC with a port that
# does not exist, and the fast corner's libraries in a slow session. A copy
# of the functional SDC with both clock periods cut to 60% must then fail
# flat-sta itself. The target fails otherwise.
FLAT_DEMO := $(FLAT_BUILD)/demo
flat_demo = $(call flat_env,func,slow,$(FLAT_DEMO)/$(1))

flat-sta-demo: $(FLAT_LIBS_slow) $(FLAT_LIBS_fast) flat-verdict-cases
	mkdir -p $(FLAT_DEMO)
	awk '/^\*D_NET/ { nets++ } nets == 2 && !/^\*END/ { next } \
	     nets == 2 && /^\*END/ { nets++; next } { print }' \
	  $(FLAT_BLOCK_SPEF_slow) > $(FLAT_DEMO)/lane_short.spef
	{ cat $(FLAT_SDC_func); echo 'set_load 0.010 [get_ports pix_tspare]'; } > $(FLAT_DEMO)/extra_port.sdc
	if $(call flat_demo,missing) FLAT_BLOCK_NETLIST=$(FLAT_DEMO)/no_lane.v \
	  $(FLAT_STA) > $(FLAT_DEMO)/missing.log 2>&1; then exit 1; fi
	grep "missing or empty input: $(FLAT_DEMO)/no_lane.v" $(FLAT_DEMO)/missing.log
	if $(call flat_demo,spef) FLAT_BLOCK_SPEF=$(FLAT_DEMO)/lane_short.spef \
	  $(FLAT_STA) > $(FLAT_DEMO)/spef.log 2>&1; then exit 1; fi
	grep "parasitics: .* unannotated" $(FLAT_DEMO)/spef.log
	if $(call flat_demo,sdc) FLAT_SDC=$(FLAT_DEMO)/extra_port.sdc \
	  $(FLAT_STA) > $(FLAT_DEMO)/sdc.log 2>&1; then exit 1; fi
	grep "constraints: .*pix_tspare" $(FLAT_DEMO)/sdc.log
	if $(call flat_demo,corner) FLAT_LIBS="$(FLAT_LIBS_slow) $(FLAT_LIBS_fast)" \
	  $(FLAT_STA) > $(FLAT_DEMO)/corner.log 2>&1; then exit 1; fi
	grep "corners: .* is not a library of the slow corner" $(FLAT_DEMO)/corner.log
	sed -e 's/-period 8.333 /-period 5.000 /' -e 's/-period 16.666 /-period 10.000 /' \
	  $(FLAT_SDC_func) > $(FLAT_DEMO)/short_period.sdc
	test $$(grep -c -e '-period 5.000 ' -e '-period 10.000 ' $(FLAT_DEMO)/short_period.sdc) -eq 2
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-sta \
	  FLAT_BUILD=$(FLAT_DEMO)/period FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SDC_func=$(FLAT_DEMO)/short_period.sdc > $(FLAT_DEMO)/period.log 2>&1; then exit 1; fi
	grep -A3 '^mode' $(FLAT_DEMO)/period.log
	grep "^FLAT-STA FAIL" $(FLAT_DEMO)/period.log
	@echo "FLAT-STA DEMO DONE"
