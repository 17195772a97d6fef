# ----------------------------------------------------------------------------
# regions.mk : hold cells by region, and their picture
# ----------------------------------------------------------------------------

HOLD_DB  ?= $(FLOW_DIR)/17_final.odb
HOLD_DEF ?= $(FLOW_DIR)/final/frx.def
HOLD_FILL_DB ?= $(FLOW_DIR)/15_fill.odb

.PHONY: hold-regions hold-regions-bad hold-picture

# ---------------------------------------------------------------- report
# Any saved stage can be read, for example HOLD_DB=$(FLOW_DIR)/12_cts_repair.odb.
# The filled layout, before the ECO stage, is read too.
hold-regions: $(HOLD_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call run_check,scripts/hold_regions.tcl,$(HOLD_FILL_DB))
	$(call run_check,scripts/hold_regions.tcl,$(HOLD_DB))

hold-regions-bad: $(HOLD_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call expect_failures,scripts/hold_regions.tcl,tests/cases/hold_regions_bad.tcl,$(HOLD_DB),hold_regions_bad)

# ---------------------------------------------------------------- picture
# Hold cells filled in a colour of their own, other cells in outline
hold-picture: $(FLOW_DIR)/17_final.odb
	DEF_FILE=$(HOLD_DEF) IMAGE_FILE=$(FLOW_DIR)/hold_cells.png RESOLUTION=0.25 \
	HIGHLIGHT_CELLS='hold*' QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl
	convert $(FLOW_DIR)/hold_cells.png -resize 640x runs/frx_hold_cells.png
