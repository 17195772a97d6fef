# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, hand-off views and layout checks
# ----------------------------------------------------------------------------

FLOW_TEST_SDC ?= constraints/flow_test.sdc
VIEW_SDC      ?= constraints/func.sdc
FINAL_DIR     := $(FLOW_DIR)/final
VIEW_CORNERS  := SS TT FF
BACKEND_SDC   := $(wildcard constraints/*.sdc)
SCENE_INPUTS  := flow/scenes.tcl $(BACKEND_SDC)

PNR_ENV += TEST_SDC_FILE=$(FLOW_TEST_SDC) VIEW_SDC_FILE=$(VIEW_SDC)

.PHONY: cts route eco final views gds backend check-backend check-backend-bad \
        check-shift check-shift-bad backend-checks

# The ECO stage repairs what sign-off reports: it reads the parasitics that
# sign-off extracts from the filled layout, in a timing run of its own.
ECO_TIMING_DIR := $(FLOW_DIR)/signoff_eco
ECO_TIMING     := $(ECO_TIMING_DIR)/parasitics.sha256
ECO_TIMING_JOBS ?= 9
# One session for each mode and corner, about 3 GB each
PNR_ENV        += ECO_PARASITICS=$(ECO_TIMING_DIR)/parasitics

# ---------------------------------------------------------------- stages
$(eval $(call stage,11_cts,cts,$(FLOW_DIR)/10_place.odb flow/scenes.tcl $(BACKEND_SDC) tools/pnr_backend.mk $(wildcard $(PNR_HOOK_DIR)/cts.tcl)))
$(eval $(call stage,12_cts_repair,cts_repair,$(FLOW_DIR)/11_cts.odb $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/cts_repair.tcl)))
$(eval $(call stage,13_groute,groute,$(FLOW_DIR)/12_cts_repair.odb $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/groute.tcl)))
$(eval $(call stage,14_droute,droute,$(FLOW_DIR)/13_groute.odb $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/droute.tcl)))
$(eval $(call stage,15_fill,fill,$(FLOW_DIR)/14_droute.odb flow/scenes.tcl $(wildcard $(PNR_HOOK_DIR)/fill.tcl)))
$(eval $(call stage,16_eco,eco,$(FLOW_DIR)/15_fill.odb $(ECO_TIMING) $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/eco.tcl)))
$(eval $(call stage,17_final,final,$(FLOW_DIR)/16_eco.odb $(SCENE_INPUTS)))

# A failing slack check is what the ECO stage is for, so only a run that
# ends without a verdict stops the build.
$(ECO_TIMING): $(FLOW_DIR)/15_fill.odb
	@mkdir -p $(FLOW_DIR)/logs
	@echo "sign-off timing of 15_fill"
	@start=$$(date +%s); \
	signoff run signoff/frx.toml -j $(ECO_TIMING_JOBS) --only slack -D layout=$(FLOW_DIR)/15_fill.def \
	  --out $(ECO_TIMING_DIR) > $(FLOW_DIR)/logs/15_signoff_timing.log 2>&1; \
	echo "15_signoff_timing $$(( $$(date +%s) - start ))" > $(FLOW_DIR)/logs/15_signoff_timing.time; \
	grep -E "^SIGNOFF (PARTIAL|FAIL)" $(FLOW_DIR)/logs/15_signoff_timing.log || \
	  { tail -20 $(FLOW_DIR)/logs/15_signoff_timing.log; exit 1; }
	@sha256sum $(foreach corner,$(VIEW_CORNERS),$(ECO_TIMING_DIR)/parasitics/$(corner).spef) > $@

cts: $(FLOW_DIR)/11_cts.odb
route: $(FLOW_DIR)/14_droute.odb
eco: $(FLOW_DIR)/16_eco.odb
final: $(FLOW_DIR)/17_final.odb

# ---------------------------------------------------------------- views
# Each corner's timing view is written in a session of its own.
$(FINAL_DIR)/frx_%.lib: $(FLOW_DIR)/16_eco.odb flow/final.tcl flow/scenes.tcl $(VIEW_SDC)
	$(call run_view,$*)

views: $(FLOW_DIR)/17_final.odb $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/frx_$(corner).lib)

# The SRAMs have no drawn layout, so they stay the black boxes of their LEF.
GDS_TECH  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/frx.gds: $(FLOW_DIR)/17_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(GDS_TECH) $(FINAL_DIR)/frx.def $@ \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake(ram|regfile)_.*' \
	  > $(FLOW_DIR)/logs/18_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/18_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/18_gds.log

gds: $(FINAL_DIR)/frx.gds

backend: views gds

# ---------------------------------------------------------------- checks
# Each check script has a planted case that it must fail, as its header says.
define expect_failures
	@expected=$$(sed -n 's/^# expect: //p' $(2)); \
	if $(call run_check,$(1),$(3),$(2)) > $(FLOW_DIR)/logs/$(4).log 2>&1; then \
	  echo "$(2) passed $(1)"; exit 1; fi; \
	for name in $$expected; do \
	  grep -q "^FAIL *$$name " $(FLOW_DIR)/logs/$(4).log || \
	    { echo "$(2) was not caught by $$name"; cat $(FLOW_DIR)/logs/$(4).log | tail -20; exit 1; }; \
	done; \
	grep "^FAIL" $(FLOW_DIR)/logs/$(4).log; \
	echo "$(2) failed as expected: $$expected"
endef

check-backend: $(FLOW_DIR)/16_eco.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(call run_check,scripts/check_backend.tcl,$(FLOW_DIR)/16_eco.odb)

check-backend-bad: $(FLOW_DIR)/16_eco.odb
	$(call expect_failures,scripts/check_backend.tcl,tests/cases/backend_bad.tcl,$(FLOW_DIR)/16_eco.odb,check_backend_bad)

# The shift run is OpenSTA's, on the final DEF and its parasitics.
SHIFT_CHECK = REPORTS_DIR=$(FLOW_DIR)/reports TEST_SDC_FILE=$(FLOW_TEST_SDC) \
              CHECK_DEF=$(FINAL_DIR)/frx.def CHECK_SPEF=$(FINAL_DIR)/frx.spef CHECK_CASE=$(1) \
              openroad -no_splash -exit -threads $(PNR_THREADS) scripts/check_shift.tcl

check-shift: $(FLOW_DIR)/17_final.odb
	$(call SHIFT_CHECK,)

check-shift-bad: $(FLOW_DIR)/17_final.odb
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/shift_bad.tcl); \
	if $(call SHIFT_CHECK,tests/cases/shift_bad.tcl) > $(FLOW_DIR)/logs/check_shift_bad.log 2>&1; then \
	  echo "tests/cases/shift_bad.tcl passed scripts/check_shift.tcl"; exit 1; fi; \
	for name in $$expected; do \
	  grep -q "^FAIL *$$name " $(FLOW_DIR)/logs/check_shift_bad.log || \
	    { echo "tests/cases/shift_bad.tcl was not caught by $$name"; exit 1; }; \
	done; \
	grep "^FAIL" $(FLOW_DIR)/logs/check_shift_bad.log; \
	echo "tests/cases/shift_bad.tcl failed as expected: $$expected"

backend-checks: check-backend check-shift check-backend-bad check-shift-bad
