# ===========================================================================
# power.mk : idle and full-load power from gate-level activity
# ===========================================================================

POWER_DIR          := build/power
POWER_RUN          ?= routed
POWER_WORK         := $(POWER_DIR)/$(POWER_RUN)
POWER_TOP_NETLIST  ?= $(TOP_BUILD)/6_final.v
POWER_TOP_SPEF     ?= $(TOP_BUILD)/6_final.spef
POWER_LANE_NETLIST ?= $(LANE_BUILD)/6_final.v
POWER_LANE_SPEF    ?= $(LANE_BUILD)/6_final.spef
POWER_CASE         ?= workload
POWER_CYCLES       ?= 4096
POWER_LIMIT        ?= 15
POWER_ANNOTATED    ?= 90
POWER_VOLTAGE      ?= 1.20
POWER_CLOCK_SLEW   ?= 0.1
POWER_SCOPE        ?= vsr_power_tb/dut
POWER_IDLE         ?= $(POWER_WORK)/idle.vcd
POWER_FULL         ?= $(POWER_WORK)/full.vcd
POWER_GATES_ON     ?= $(POWER_WORK)/gates_on.vcd
POWER_DEMOS        ?= busy scope gates spef
POWER_THREADS      ?= 4

VERILATOR ?= verilator
YOSYS     ?= yosys
STA       ?= sta
OPENROAD  ?= openroad

# ---------------------------------------------------------------------------
# Kit views, typical corner
# ---------------------------------------------------------------------------
POWER_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELL_LIB := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_SRAM     := $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

POWER_NETLISTS := $(POWER_WORK)/netlist/sterna_vsr.v $(POWER_WORK)/netlist/vsr_lane.v
POWER_CELLS    := $(POWER_DIR)/cells.v
POWER_SIM      := $(POWER_WORK)/obj/Vvsr_power_tb
POWER_BENCH    := tb/vsr_power_tb.sv tb/vsr_power_gate.v
POWER_CASE_DIR := tests/cases/$(POWER_CASE)
POWER_TOP_RC    = $(if $(POWER_TOP_SPEF),$(POWER_WORK)/parasitics/sterna_vsr.spef)
POWER_LANE_RC   = $(if $(POWER_LANE_SPEF),$(POWER_WORK)/parasitics/vsr_lane.spef)
POWER_SPEF      = $(if $(POWER_LANE_RC),$(foreach lane,0 1 2 3,u_lane$(lane) $(POWER_LANE_RC)))

power_fail = { echo "POWER FAIL"; echo "0 passed, 1 failed"; exit 1; }

.PHONY: power power-tools power-netlists power-parasitics power-demo power-force

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
power-tools:
	@for tool in $(VERILATOR) $(YOSYS) $(STA) $(if $(filter %.odb,$(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST)),$(OPENROAD)); do \
	  command -v $$tool > /dev/null || { echo "$$tool not found"; $(power_fail); }; \
	done
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; $(power_fail); }
	@for view in $(POWER_CELL_LIB) $(POWER_SRAM_LIB) $(POWER_SRAM); do \
	  test -f $$view || { echo "$$view not found"; $(power_fail); }; \
	done

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
# The netlists and SPEF are copied, or written from a database, into the
# power folder so that the simulation and the timer read the same files
# while the flow rewrites its own. A copy is replaced only when its content
# changes.
define power_take
	@test -f $(1) || { echo "$(1) not found"; $(power_fail); }
	@mkdir -p $(@D)
	@case $(1) in \
	  *.odb) printf 'read_db %s\nwrite_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} %s\n' \
	           $(1) $@.new > $@.tcl; \
	         $(OPENROAD) -no_init -no_splash -exit -threads $(POWER_THREADS) $@.tcl > $@.log 2>&1 \
	           || { tail -n 20 $@.log; $(power_fail); } ;; \
	  *)     cp $(1) $@.new ;; \
	esac
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "took $@ from $(1)"; fi
endef

define power_copy
	@test -f $(1) || { echo "$(1) not found"; $(power_fail); }
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || { cp $(1) $@.new && mv $@.new $@ && echo "took $@ from $(1)"; }
endef

power-force:

$(POWER_WORK)/netlist/sterna_vsr.v: power-force
	$(call power_take,$(POWER_TOP_NETLIST))

$(POWER_WORK)/netlist/vsr_lane.v: power-force
	$(call power_take,$(POWER_LANE_NETLIST))

power-netlists: $(POWER_NETLISTS)

$(POWER_WORK)/parasitics/sterna_vsr.spef: power-force
	$(call power_copy,$(POWER_TOP_SPEF))

$(POWER_WORK)/parasitics/vsr_lane.spef: power-force
	$(call power_copy,$(POWER_LANE_SPEF))

power-parasitics: $(POWER_TOP_RC) $(POWER_LANE_RC)

# Yosys leaves the clock gate out of the models, tb/vsr_power_gate.v has it
$(POWER_CELLS): $(POWER_CELL_LIB)
	@mkdir -p $(@D)
	@$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new" > $(POWER_DIR)/cells.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/cells.log; $(power_fail); }
	@{ echo "// cells.v : written by flow/power.mk from $(notdir $<), do not edit"; cat $@.new; } > $@
	@rm $@.new

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Yosys names most cells _N_, which Verilator traces only with
# --trace-underscore. Parameters are left out of the dump, because the
# bench's real parameters give value lines that OpenSTA's read_vcd cannot
# parse, and it fails with "stoll" when such a line's code starts with #.
POWER_VFLAGS := --binary --timing --trace-vcd --trace-underscore --no-trace-params -j $(POWER_THREADS) --threads 1 \
                -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
                --top-module vsr_power_tb -Mdir $(POWER_WORK)/obj

$(POWER_SIM): $(POWER_NETLISTS) $(POWER_CELLS) $(POWER_BENCH)
	@echo "building the gate-level bench (several minutes)"
	@$(VERILATOR) $(POWER_VFLAGS) $(POWER_CELLS) $(POWER_SRAM) $(POWER_NETLISTS) $(POWER_BENCH) \
	  > $(POWER_WORK)/build.log 2>&1 || { tail -n 40 $(POWER_WORK)/build.log; $(power_fail); }

# One run for each window. The dump is renamed only after the run passes.
$(POWER_WORK)/%.vcd: $(POWER_SIM) $(wildcard $(POWER_CASE_DIR)/*.hex)
	@$(POWER_SIM) +window=$* +dump=$@.part +cycles=$(POWER_CYCLES) +case=$(POWER_CASE) \
	  $(if $(filter gates_on,$*),+gates_on) \
	  > $(POWER_WORK)/$*.log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $(POWER_WORK)/$*.log | tail -n 1)" != "POWER BENCH PASS" ]; then \
	  grep -m1 'POWER BENCH FAIL' $(POWER_WORK)/$*.log || tail -n 5 $(POWER_WORK)/$*.log; $(power_fail); \
	fi
	@mv $@.part $@

.PRECIOUS: $(POWER_WORK)/%.vcd

# ---------------------------------------------------------------------------
# Power at the typical corner
# ---------------------------------------------------------------------------
POWER_ENV = POWER_LIBS="$(POWER_CELL_LIB) $(POWER_SRAM_LIB)" POWER_NETLISTS="$(POWER_NETLISTS)" \
            POWER_TOP=sterna_vsr POWER_SDC=constraints/sterna_vsr.func.sdc \
            POWER_LIMIT=$(POWER_LIMIT) POWER_ANNOTATED=$(POWER_ANNOTATED) POWER_VOLTAGE=$(POWER_VOLTAGE) \
            POWER_TOP_SPEF="$(POWER_TOP_RC)" POWER_SPEF="$(POWER_SPEF)"

# $(1) run name, $(2) idle window, $(3) full window, $(4) scope, $(5) clock slew,
# $(6) further settings
power_run = $(POWER_ENV) POWER_SCOPE=$(4) POWER_IDLE=$(2) POWER_FULL=$(3) POWER_CLOCK_SLEW=$(5) $(6) \
            POWER_REPORTS=$(POWER_WORK)/$(1) POWER_SUMMARY=$(POWER_WORK)/$(1)/summary.txt \
            $(STA) -no_init -no_splash -exit flow/power/power.tcl > $(POWER_WORK)/$(1).log 2>&1

power: power-tools power-parasitics $(POWER_IDLE) $(POWER_FULL)
	@grep -h '^case' $(POWER_WORK)/idle.log
	@grep -h '^window' $(POWER_WORK)/idle.log $(POWER_WORK)/full.log
	@mkdir -p $(POWER_WORK)/typical
	@if $(call power_run,typical,$(POWER_IDLE),$(POWER_FULL),$(POWER_SCOPE),$(POWER_CLOCK_SLEW)); then status=0; else status=1; fi; \
	if ! grep -q ' passed, [0-9]* failed$$' $(POWER_WORK)/typical/summary.txt 2> /dev/null; then \
	  tail -n 20 $(POWER_WORK)/typical.log; $(power_fail); \
	fi; \
	cat $(POWER_WORK)/typical/summary.txt; \
	grep -q '^POWER PASS' $(POWER_WORK)/typical/summary.txt && [ $$status -eq 0 ]

# ---------------------------------------------------------------------------
# Fault demonstration
# ---------------------------------------------------------------------------
# Passes only when the check fails on every input in POWER_DEMOS:
#   busy   the full-load window given as the idle one
#   scope  a scope that matches no instance
#   gates  an idle window with every clock gate held open (+gates_on)
#   spef   the top's SPEF read without the lanes', which needs POWER_TOP_SPEF
#   slew   clock pins left at their slews, which fails only without a tree
POWER_DEMO_WINDOWS = $(POWER_IDLE) $(POWER_FULL) $(if $(filter gates,$(POWER_DEMOS)),$(POWER_GATES_ON))

power-demo: power-tools power-parasitics $(POWER_DEMO_WINDOWS)
	@test -n "$(strip $(POWER_DEMOS))" || { echo "POWER_DEMOS is empty"; echo "POWER DEMO FAIL"; exit 1; }
	@failed=0; \
	for demo in $(POWER_DEMOS); do \
	  idle=$(POWER_IDLE); scope=$(POWER_SCOPE); slew=$(POWER_CLOCK_SLEW); lanes="$(POWER_SPEF)"; \
	  case $$demo in \
	    busy)  idle=$(POWER_FULL) ;; \
	    scope) scope=vsr_power_tb/nothing ;; \
	    gates) idle=$(POWER_GATES_ON) ;; \
	    spef)  lanes="" ;; \
	    slew)  slew=1000 ;; \
	    *)     echo "demo $$demo unknown"; echo "POWER DEMO FAIL"; exit 1 ;; \
	  esac; \
	  mkdir -p $(POWER_WORK)/demo_$$demo; \
	  if $(call power_run,demo_$$demo,$$idle,$(POWER_FULL),$$scope,$$slew,POWER_SPEF="$$lanes"); then status=0; else status=1; fi; \
	  echo "demo $$demo:"; \
	  if [ -s $(POWER_WORK)/demo_$$demo/summary.txt ]; then sed 's/^/    /' $(POWER_WORK)/demo_$$demo/summary.txt; fi; \
	  if [ $$status -eq 1 ] && grep -q '^POWER FAIL' $(POWER_WORK)/demo_$$demo/summary.txt; then \
	    echo "demo $$demo failed as it must"; \
	  else \
	    echo "demo $$demo did not fail"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "POWER DEMO PASS"; else echo "POWER DEMO FAIL"; exit 1; fi

# ---------------------------------------------------------------------------
# Clock network power by part
# ---------------------------------------------------------------------------
# The clock network of both windows of the last power run, by level and
# part, as a table (flow/reports/clock_power.py). Each window takes about
# three minutes on one core.
CLOCK_POWER_DIR   := build/clock_power
CLOCK_POWER_TITLE ?= Clock network power
CLOCK_POWER_BUILD ?= the build's power work folder

.PHONY: clock-power
clock-power:
	mkdir -p $(CLOCK_POWER_DIR)
	for window in idle full; do \
	  POWER_WORK=$(POWER_WORK) POWER_WINDOW=$$window CLOCK_POWER_OUT=$(CLOCK_POWER_DIR)/$$window.tsv \
	    sta -no_init -no_splash -exit flow/reports/clock_power.tcl > $(CLOCK_POWER_DIR)/$$window.log 2>&1 || \
	    { tail -n 5 $(CLOCK_POWER_DIR)/$$window.log; exit 1; }; \
	done
	python3 flow/reports/clock_power.py $(CLOCK_POWER_DIR)/idle.tsv $(CLOCK_POWER_DIR)/full.tsv \
	  --output $(CLOCK_POWER_DIR)/clock_power.rst --title "$(CLOCK_POWER_TITLE)" --build "$(CLOCK_POWER_BUILD)"
