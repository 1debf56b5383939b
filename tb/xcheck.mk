# ============================================================================
# xcheck.mk  Update latency test and four-state simulation of the top
# ============================================================================

VERILATOR     ?= verilator
IVERILOG      ?= iverilog
VVP           ?= vvp
LATENCY_DIR   ?= build/latency
XCHECK_DIR    ?= build/xcheck
LATENCY_ARGS  ?=
XCHECK_ARGS   ?=

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
CHECK_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS  := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

LATENCY_SIM   := $(LATENCY_DIR)/obj/Vvsr_latency_tb
LATENCY_FLAGS := --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                 -DFUNCTIONAL --top-module vsr_latency_tb -Mdir $(LATENCY_DIR)/obj

XCHECK_SIM    := $(XCHECK_DIR)/vsr_xcheck_tb.vvp
XCHECK_FLAGS  := -g2012 -DFUNCTIONAL -s vsr_xcheck_tb

.PHONY: latency xcheck

# ----------------------------------------------------------------------------
# Latency from the lane port to the macro write (Verilator)
# ----------------------------------------------------------------------------
latency:
	@command -v $(VERILATOR) > /dev/null || { echo "$(VERILATOR) not found"; echo "LATENCY FAIL"; exit 1; }
	@test -n "$(CHECK_RTL)" || { echo "no RTL files read from design.json"; echo "LATENCY FAIL"; exit 1; }
	@for model in $(CHECK_MODELS); do \
	  test -f $$model || { echo "kit model $$model not found"; echo "LATENCY FAIL"; exit 1; }; \
	done
	@mkdir -p $(LATENCY_DIR)
	@$(VERILATOR) $(LATENCY_FLAGS) $(CHECK_MODELS) $(CHECK_RTL) tb/vsr_latency_tb.sv \
	  > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(LATENCY_DIR)/build.log; echo "LATENCY FAIL"; exit 1; }
	@if $(LATENCY_SIM) $(LATENCY_ARGS) > $(LATENCY_DIR)/run.log 2>&1; then status=0; else status=$$?; fi; \
	grep -v '^- ' $(LATENCY_DIR)/run.log; \
	last=$$(grep -v '^- ' $(LATENCY_DIR)/run.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "LATENCY PASS" ]; then \
	  grep -q '^LATENCY FAIL' $(LATENCY_DIR)/run.log || echo "LATENCY FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL (Icarus Verilog)
# ----------------------------------------------------------------------------
# Icarus reports each unsupported specify path and each over-wide always_comb
# sensitivity as "sorry" and still compiles, so only its exit status counts.
xcheck:
	@for tool in $(IVERILOG) $(VVP); do \
	  command -v $$tool > /dev/null || { echo "$$tool not found"; echo "XCHECK FAIL"; exit 1; }; \
	done
	@test -n "$(CHECK_RTL)" || { echo "no RTL files read from design.json"; echo "XCHECK FAIL"; exit 1; }
	@for model in $(CHECK_MODELS); do \
	  test -f $$model || { echo "kit model $$model not found"; echo "XCHECK FAIL"; exit 1; }; \
	done
	@mkdir -p $(XCHECK_DIR)
	@$(IVERILOG) $(XCHECK_FLAGS) -o $(XCHECK_SIM) $(CHECK_MODELS) $(CHECK_RTL) tb/vsr_xcheck_tb.sv \
	  > $(XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry:' $(XCHECK_DIR)/build.log | tail -n 40; echo "XCHECK FAIL"; exit 1; }
	@if $(VVP) -n $(XCHECK_SIM) $(XCHECK_ARGS) > $(XCHECK_DIR)/run.log 2>&1; then status=0; else status=$$?; fi; \
	grep -v '\$$finish called' $(XCHECK_DIR)/run.log; \
	last=$$(grep -v '\$$finish called' $(XCHECK_DIR)/run.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "XCHECK PASS" ]; then \
	  grep -q '^XCHECK FAIL' $(XCHECK_DIR)/run.log || echo "XCHECK FAIL"; exit 1; \
	fi
