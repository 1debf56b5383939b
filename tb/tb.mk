# ============================================================================
# tb.mk  Local Verilator build and runs of the top-level bench
# ============================================================================

VERILATOR   ?= verilator
PERIOD_NS   ?= 8.333
BENCH_DIR   ?= build/bench
SIM         := $(BENCH_DIR)/obj/Vvsr_tb

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES    ?= tb/vsr_tb.sv tb/vsr_lane_enable_check.sv
PLUSARGS    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
RUNS        ?= $(patsubst +test=%,%,$(PLUSARGS))

# Runs of make bench beyond the sign-off list, which holds twelve at most
EXTRA_RUNS  ?= random55

# Runs that fail on the present RTL and stay listed until the design meets
# them. A listed run that passes fails the target, so the list stays true.
MISSES      ?= lockstep lockstep_shapes

KIT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS  := $(KIT_CELLS)/sg13g2_udp.v \
               $(KIT_CELLS)/sg13g2_stdcell.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VFLAGS      := --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
               -DFUNCTIONAL --top-module vsr_tb -Mdir $(BENCH_DIR)/obj

.PHONY: bench bench-build

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
bench-build:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VFLAGS) $(KIT_MODELS) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when its last line before Verilator's own report is BENCH PASS.
# The lane enable check is bound into the top here and not in the sign-off
# bench, which may not reach inside the design, so a run that never armed it
# fails.
bench: bench-build
	@test -n "$(RUNS)" || { echo "no runs listed"; exit 1; }
	@failed=0; \
	for run in $(RUNS) $(EXTRA_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM) +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  reason=$$(grep -m1 'BENCH FAIL' $$log || true); \
	  if [ -z "$$reason" ] && ! grep -q '^lane enable check on' $$log; then \
	    reason="lane enable check not armed"; \
	  fi; \
	  if [ -z "$$reason" ] && [ "$$last" != "BENCH PASS" ]; then \
	    reason="no BENCH PASS, last line: $$last"; \
	  fi; \
	  if [ -z "$$reason" ]; then \
	    printf '%-14s PASS  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.2f s  %s\n' $$run $$seconds "$$reason"; \
	    failed=1; \
	  fi; \
	  { grep -h '^FIGURE\|^spread window\|^stream window\|^triangle stream\|^empty window on' $$log || true; } | sed 's/^/    /'; \
	done; \
	for run in $(MISSES); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(SIM) +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  reason=$$(grep -m1 'BENCH FAIL' $$log || true); \
	  if [ -n "$$reason" ]; then \
	    printf '%-14s MISS  listed, %s\n' $$run "$$reason"; \
	  else \
	    printf '%-14s FAIL  listed as a miss but did not fail: %s\n' $$run "$$(tail -n 1 $$log)"; \
	    failed=1; \
	  fi; \
	  { grep -h '^FIGURE' $$log || true; } | sed 's/^/    /'; \
	done; \
	exit $$failed
