# ============================================================================
# scan.mk  Scan chain flush test on a gate-level netlist
# ============================================================================

SCAN_DIR     := build/scan
SCAN_ODB     ?= build/vsr_lane/3_place.odb
SCAN_TOP     ?= vsr_lane
SCAN_ODB_V   := $(SCAN_DIR)/vsr_lane_$(basename $(notdir $(SCAN_ODB))).v
SCAN_NETLIST ?= $(SCAN_ODB_V)
SCAN_BREAK   ?= cut
SCAN_CASE    := tests/cases/scan_top/scan_top.v

SCAN_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS  ?= $(SCAN_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR    ?= verilator
YOSYS        ?= yosys
scan_flush    = python3 tb/scan_flush.py --netlist $(1) --top $(2) --work $(SCAN_DIR)/$(3) \
                --models $(SCAN_MODELS) --jobs $(THREADS) \
                --verilator $(VERILATOR) --yosys $(YOSYS)

.PHONY: scan-netlist scan-flush scan-flush-broken scan-flush-case

# ----------------------------------------------------------------------------
# Lane netlist
# ----------------------------------------------------------------------------
# The database is no prerequisite, so that the test never starts a placement
# run. The netlist is written again whenever the database is newer.
scan-netlist:
	@test -f $(SCAN_ODB) || { echo "$(SCAN_ODB) not found"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@if [ ! -f $(SCAN_ODB_V) ] || [ $(SCAN_ODB) -nt $(SCAN_ODB_V) ]; then \
	  printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_ODB) $(SCAN_ODB_V) > $(SCAN_DIR)/write_netlist.tcl; \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(SCAN_DIR)/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }; \
	  echo "wrote $(SCAN_ODB_V) from $(SCAN_ODB)"; \
	fi

SCAN_NEEDS   := $(if $(filter $(SCAN_ODB_V),$(SCAN_NETLIST)),scan-netlist)

# ----------------------------------------------------------------------------
# Flush runs
# ----------------------------------------------------------------------------
scan-flush: $(SCAN_NEEDS)
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_TOP),$(SCAN_TOP))

# Passes only when the copy with one scan connection cut (or swapped with
# SCAN_BREAK=swap) fails the flush
scan-flush-broken: $(SCAN_NEEDS)
	$(call scan_flush,$(SCAN_NETLIST),$(SCAN_TOP),$(SCAN_TOP)_broken_$(SCAN_BREAK)) \
	  --break $(SCAN_BREAK)

scan-flush-case:
	$(call scan_flush,$(SCAN_CASE),scan_top,scan_top)
	$(call scan_flush,$(SCAN_CASE),scan_top,scan_top_broken_cut) --break cut

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top's netlist with the lane's netlist for its four instances. All
# twelve chains are flushed, and the reset synchronizer stages must each
# shift a 0 and a 1.
SCAN_TOP_ODB ?= build/sterna_vsr/3_place.odb
SCAN_TOP_V   := $(SCAN_DIR)/sterna_vsr_$(basename $(notdir $(SCAN_TOP_ODB))).v

.PHONY: scan-flush-top
scan-flush-top: scan-netlist
	@test -f $(SCAN_TOP_ODB) || { echo "$(SCAN_TOP_ODB) not found"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_TOP_ODB) $(SCAN_TOP_V) > $(SCAN_DIR)/write_top.tcl
	openroad -no_init -no_splash -exit -threads $(THREADS) $(SCAN_DIR)/write_top.tcl \
	  > $(SCAN_DIR)/write_top.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_top.log; exit 1; }
	$(call scan_flush,$(SCAN_TOP_V) $(SCAN_NETLIST),sterna_vsr,sterna_vsr)
