# ===========================================================================
# spares.mk : spare cell lists of the hand-off views
# ===========================================================================

SPARE_LIST := flow/spares/spare_list.tcl

# $(1) level, $(2) folder of its final database
define spare_list
$(VIEWS_DIR)/$(1)/$(1)_spares.csv: $(2)/6_final.odb $(SPARE_LIST) flow/spares/spare_distance.py
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$$@.new VIEW_SUMMARY=$(VIEWS_DIR)/$(1)/$(1)_spares.rpt \
	  VIEW_WORK=$(VIEWS_DIR)/$(1)/logs/spares \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/logs/spares.log $(SPARE_LIST)
	test -s $(VIEWS_DIR)/$(1)/$(1)_spares.rpt
	mv $$@.new $$@

views-files: $(VIEWS_DIR)/$(1)/$(1)_spares.csv
endef

$(eval $(call spare_list,vsr_lane,$(VIEWS_LANE_FINAL)))
$(eval $(call spare_list,sterna_vsr,$(VIEWS_TOP_FINAL)))

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
.PHONY: image-lane-spares

image-lane-spares:
	@test -f $(LANE_BUILD)/6_final.odb || { echo "$(LANE_BUILD)/6_final.odb not found: run make final-lane first"; exit 1; }
	IMAGE_ODB=$(LANE_BUILD)/6_final.odb IMAGE_FILE=$(abspath doc/img/vsr_lane_spares.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/spares/spare_image.tcl
	test -s doc/img/vsr_lane_spares.png
