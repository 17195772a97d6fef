# ----------------------------------------------------------------------------
# macro_clocks.mk : SRAM clock advance on sign-off parasitics
# ----------------------------------------------------------------------------

MACRO_CLOCKS_DB ?= $(FLOW_DIR)/17_final.odb
SIGNOFF_DIR     ?= build/signoff/frx

.PHONY: macro-clocks macro-clocks-bad

# SIGNOFF_DIR is the output folder of a sign-off run on the same layout,
# whose extracted parasitics are read from its parasitics folder.
macro-clocks macro-clocks-bad: export SIGNOFF_DIR := $(SIGNOFF_DIR)

macro-clocks: $(MACRO_CLOCKS_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call run_check,scripts/macro_clocks.tcl,$(MACRO_CLOCKS_DB))

macro-clocks-bad: $(MACRO_CLOCKS_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call expect_failures,scripts/macro_clocks.tcl,tests/cases/macro_clocks_bad.tcl,$(MACRO_CLOCKS_DB),macro_clocks_bad)
