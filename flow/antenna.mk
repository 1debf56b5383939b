# ===========================================================================
# antenna.mk : stricter antenna reading of the final GDS of both levels
# ===========================================================================
# The sign-off command's drc check runs the kit's antenna deck, which counts
# a net as protected by any diffusion on it, also one that only a higher
# metal joins. make antenna-strict runs a copy of that deck, written at run
# time into the build folder by flow/checks/antenna_strict.py, in which a
# diffusion protects a gate only from the metal step that joins it, on the
# final GDS of the top (lanes and SRAMs included) and of the lane.
#
# Bar: every item is an Ant.b item (cumulative metal over gate area) with a
# ratio of at most ANTENNA_ALLOW, the kit's Ant.b limit of 200. (The
# sign-off command's notes on closing, section ihp-sg13g2, let a ratio of up
# to 220 stand in this stricter reading; release 1.0 was judged against that
# bar, with one top net at 200.5.) The top's ECO stage holds the cumulative
# limits 10% below the rules' in its own antenna check. The top takes about
# 22 minutes at 4 threads.
#
# make antenna-strict-demo runs the same deck and verdict on a small layout
# with one inverter whose input carries a long Metal1 wire; it must fail.
# ===========================================================================

ANTENNA_DIR     ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_ALLOW   ?= 200
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STDCELL  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_PY       = python3 flow/checks/antenna_strict.py
ANTENNA_TOP_GDS  ?= $(TOP_BUILD)/6_final.gds
ANTENNA_LANE_GDS ?= $(LANE_BUILD)/6_final.gds

.PHONY: antenna-strict antenna-strict-demo

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_KIT_DECK) flow/checks/antenna_strict.py
	mkdir -p $(dir $@)
	$(ANTENNA_PY) deck $< $@

# $(call antenna_run,GDS,TOPCELL,NAME): deck, report, log and verdict
define antenna_run
	rm -f $(ANTENNA_DIR)/$(3).lyrdb $(ANTENNA_DIR)/$(3).log
	klayout -b -r $(abspath $(ANTENNA_DIR)/strict.drc) -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(ANTENNA_DIR)/$(3).lyrdb) -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/$(3).log 2>&1 || { tail -20 $(ANTENNA_DIR)/$(3).log; echo "klayout failed on $(1)"; exit 1; }
	$(ANTENNA_PY) judge $(ANTENNA_DIR)/$(3).lyrdb $(ANTENNA_DIR)/$(3).log $(ANTENNA_ALLOW) \
	  | tee $(ANTENNA_DIR)/$(3).verdict
endef

antenna-strict: $(ANTENNA_DIR)/strict.drc
	@test -f $(ANTENNA_TOP_GDS) || { echo "missing $(ANTENNA_TOP_GDS)"; exit 1; }
	@test -f $(ANTENNA_LANE_GDS) || { echo "missing $(ANTENNA_LANE_GDS)"; exit 1; }
	$(call antenna_run,$(ANTENNA_LANE_GDS),vsr_lane,vsr_lane)
	$(call antenna_run,$(ANTENNA_TOP_GDS),sterna_vsr,sterna_vsr)

antenna-strict-demo: $(ANTENNA_DIR)/strict.drc
	$(ANTENNA_PY) demo $(ANTENNA_STDCELL) $(ANTENNA_DIR)/demo.gds
	rm -f $(ANTENNA_DIR)/demo.lyrdb
	klayout -b -r $(abspath $(ANTENNA_DIR)/strict.drc) -rd input=$(abspath $(ANTENNA_DIR)/demo.gds) \
	  -rd topcell=antenna_demo -rd report=$(abspath $(ANTENNA_DIR)/demo.lyrdb) -rd threads=1 \
	  > $(ANTENNA_DIR)/demo.log 2>&1
	if $(ANTENNA_PY) judge $(ANTENNA_DIR)/demo.lyrdb $(ANTENNA_DIR)/demo.log $(ANTENNA_ALLOW) \
	  > $(ANTENNA_DIR)/demo.verdict; then cat $(ANTENNA_DIR)/demo.verdict; exit 1; fi
	cat $(ANTENNA_DIR)/demo.verdict
	grep -q "^  over the bar: Ant.b_Metal1 ratio" $(ANTENNA_DIR)/demo.verdict
	grep -q "^ANTENNA-STRICT FAIL" $(ANTENNA_DIR)/demo.verdict
