# ===========================================================================
# signoff.mk : both levels from synthesis through sign-off
# ===========================================================================

# Thread counts are pinned, because the routed results repeat exactly only
# at a fixed count, and the top's route and ECO stamps include it.
SIGNOFF_THREADS ?= 8
SIGNOFF_JOBS    ?= 8
SIGNOFF_RECORD  ?=
SIGNOFF_DIR     := build/make_signoff
SIGNOFF_SUMMARY := build/make_signoff.txt

SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record)
SIGNOFF_MAKE  = $(MAKE) --no-print-directory -j1 THREADS=$(SIGNOFF_THREADS)

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
# Each step is a command with a log and a result file. The layout stages
# run one make at a time (-j1), as before: only steps that read finished
# files run beside each other.
SO_CMD_lane                = signoff run signoff/vsr_lane.toml $(SIGNOFF_FLAGS)
SO_CMD_top                 = signoff run signoff/sterna_vsr.toml $(SIGNOFF_FLAGS)
SO_CMD_latency             = $(SIGNOFF_MAKE) latency
SO_CMD_xcheck              = $(SIGNOFF_MAKE) xcheck
SO_CMD_scan-flush          = $(SIGNOFF_MAKE) scan-flush
SO_CMD_scan-flush-top      = $(SIGNOFF_MAKE) scan-flush-top
SO_CMD_check-top-floorplan = $(SIGNOFF_MAKE) check-top-floorplan
SO_CMD_rtl-synth           = $(SIGNOFF_MAKE) check-top-rtl-synth
SO_CMD_power               = $(SIGNOFF_MAKE) power
SO_CMD_flat-sta            = $(SIGNOFF_MAKE) flat-sta FLAT_FROM=signoff
SO_CMD_antenna             = $(SIGNOFF_MAKE) antenna-strict ANTENNA_THREADS=4
SO_CMD_clock-slew          = $(SIGNOFF_MAKE) clock-slew clock-slew-demo CLOCK_SLEW_JOBS=4
SO_CMD_view-arcs           = $(SIGNOFF_MAKE) view-arcs
SO_CMD_lane-budgets        = $(SIGNOFF_MAKE) lane-budgets lane-budgets-demo

# The lane's sign-off run and the checks that read only the RTL or the
# lane run beside the top's layout. The top's sign-off run reads the lane's
# report (build/signoff/vsr_lane), so it comes after. Flat timing reads the
# netlists and extraction of both sign-off runs.
SO_STEPS_LANE := lane latency xcheck scan-flush
SO_STEPS_TOP  := top rtl-synth scan-flush-top check-top-floorplan power antenna clock-slew view-arcs
SO_STEPS_LAST := flat-sta lane-budgets
SO_STEPS      := $(SO_STEPS_LANE) $(SO_STEPS_TOP) $(SO_STEPS_LAST)

.PHONY: signoff signoff-layout-lane signoff-layout-top signoff-summary \
        $(SO_STEPS:%=signoff-step-%)

# A step never stops make: its result file says pass, open or FAIL. A
# sign-off run passes only with its exit status 0 and a last verdict of
# SIGNOFF PASS. It is "open" with exit status 0 and SIGNOFF OPEN (every
# failing item on signoff/pending) only if every pending row of its level
# gives a reason that starts with 'tool:', that is, where the sign-off
# command itself can't judge the design and an own check stands in. Any
# other verdict fails the step. An open level is not signed off.
$(SO_STEPS:%=signoff-step-%): signoff-step-%:
	@mkdir -p $(SIGNOFF_DIR)
	@step='$(SO_CMD_$*)'; log=$(SIGNOFF_DIR)/$*.log; \
	echo "make signoff: $* started $$(date -u +%H:%M:%S)"; \
	if eval "$$step" > $$log 2>&1; then result=pass; else result=FAIL; fi; \
	verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $$log | tail -n 1 || true); \
	case "$$step" in "signoff run"*) \
	  level=$$(echo "$$verdict" | awk '{print $$3}'); \
	  case "$$result $$verdict" in \
	    "pass SIGNOFF PASS "*) ;; \
	    "pass SIGNOFF OPEN "*) \
	      if [ -n "$$level" ] && grep -Eq "^$$level:" signoff/pending && \
	         ! grep -E "^$$level:" signoff/pending | grep -Evq "^[^ ]+ +tool:"; \
	      then result=open; else result=FAIL; fi ;; \
	    *) result=FAIL ;; \
	  esac ;; esac; \
	printf "%-6s %-64s %s\n" $$result "$$step" "$$verdict" > $(SIGNOFF_DIR)/$*.result; \
	echo "make signoff: $* $$result $$(date -u +%H:%M:%S)"

# ---------------------------------------------------------------------------
# Layout and views
# ---------------------------------------------------------------------------
signoff-layout-lane:
	$(SIGNOFF_MAKE) final-lane views-lane

signoff-layout-top:
	$(SIGNOFF_MAKE) final-top TOP_ECO_REPAIR=1
	$(SIGNOFF_MAKE) views

# ---------------------------------------------------------------------------
# Sign-off runs and own checks
# ---------------------------------------------------------------------------
# Every step runs even after a failure of another, so that one run shows
# every open item. A layout stage that fails stops the run. The target fails
# if any step failed or left no result.
signoff:
	rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory signoff-layout-lane
	$(MAKE) --no-print-directory -j $(words x $(SO_STEPS_LANE)) \
	  signoff-layout-top $(SO_STEPS_LANE:%=signoff-step-%)
	$(MAKE) --no-print-directory -j $(words $(SO_STEPS_TOP)) $(SO_STEPS_TOP:%=signoff-step-%)
	$(MAKE) --no-print-directory $(SO_STEPS_LAST:%=signoff-step-%)
	$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@: > $(SIGNOFF_SUMMARY)
	@failed=0; \
	for step in $(SO_STEPS); do \
	  if [ -f $(SIGNOFF_DIR)/$$step.result ]; then cat $(SIGNOFF_DIR)/$$step.result; \
	  else printf "%-6s %-64s %s\n" FAIL "$$step" "no result"; fi; \
	done | tee $(SIGNOFF_SUMMARY); \
	if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then \
	  echo "make signoff: a step failed, see $(SIGNOFF_SUMMARY)"; exit 1; fi; \
	if grep -q '^open' $(SIGNOFF_SUMMARY); then \
	  echo "make signoff: every step passed or is open on tool: rows of signoff/pending;" \
	       "an open level is not signed off, see $(SIGNOFF_SUMMARY)"; exit 0; fi; \
	echo "make signoff: every step passed"
