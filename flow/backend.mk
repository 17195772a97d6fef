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

.PHONY: cts route eco eco-case eco-setup-case final views gds backend check-backend check-backend-bad \
        check-spares check-spares-bad check-spares-used-bad spare-picture drc-seeds drc-windows \
        check-shift check-shift-bad check-views check-views-bad backend-checks

# The ECO stage repairs what sign-off reports: each round reads the
# parasitics and figures of sign-off's timing of the stage before it, in a
# timing run of its own. The second round mends what the first round's
# rerouted nets lost, and keeps the database where nothing misses.
ECO_TIMING_DIR  := $(FLOW_DIR)/signoff_eco
ECO_TIMING      := $(ECO_TIMING_DIR)/parasitics.sha256
ECO2_TIMING_DIR := $(FLOW_DIR)/signoff_eco2
ECO2_TIMING     := $(ECO2_TIMING_DIR)/parasitics.sha256
ECO_TIMING_JOBS ?= 9
# One session for each mode and corner, about 3 GB each
PNR_ENV += ECO_INPUT=15_fill ECO_OUTPUT=16_eco ECO_PARASITICS=$(ECO_TIMING_DIR)/parasitics \
           ECO_SIGNOFF_REPORT=$(ECO_TIMING_DIR)/report.json

# ---------------------------------------------------------------- stages
$(eval $(call stage,11_cts,cts,$(FLOW_DIR)/10_place.odb flow/scenes.tcl $(BACKEND_SDC) tools/pnr_backend.mk $(wildcard $(PNR_HOOK_DIR)/cts.tcl)))
$(eval $(call stage,12_cts_repair,cts_repair,$(FLOW_DIR)/11_cts.odb $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/cts_repair.tcl)))
$(eval $(call stage,13_groute,groute,$(FLOW_DIR)/12_cts_repair.odb $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/groute.tcl)))
$(eval $(call stage,14_droute,droute,$(FLOW_DIR)/13_groute.odb $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/droute.tcl)))
$(eval $(call stage,15_fill,fill,$(FLOW_DIR)/14_droute.odb flow/scenes.tcl $(wildcard $(PNR_HOOK_DIR)/fill.tcl)))
$(eval $(call stage,16_eco,eco,$(FLOW_DIR)/15_fill.odb $(ECO_TIMING) $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/eco.tcl)))
$(eval $(call stage,16_eco2,eco,$(FLOW_DIR)/16_eco.odb $(ECO2_TIMING) $(SCENE_INPUTS) $(wildcard $(PNR_HOOK_DIR)/eco.tcl)))
$(eval $(call stage,17_final,final,$(FLOW_DIR)/16_eco2.odb $(SCENE_INPUTS)))

$(FLOW_DIR)/16_eco2.odb: private PNR_ENV += ECO_INPUT=16_eco ECO_OUTPUT=16_eco2 \
  ECO_PARASITICS=$(ECO2_TIMING_DIR)/parasitics ECO_SIGNOFF_REPORT=$(ECO2_TIMING_DIR)/report.json

# eco_timing STAGE FOLDER: sign-off's timing of a stage. A failing slack
# check is what the ECO stage is for, so only a run that ends without a
# verdict stops the build.
define eco_timing
	@mkdir -p $(FLOW_DIR)/logs
	@echo "sign-off timing of $(1)"
	@start=$$(date +%s); \
	signoff run signoff/frx.toml -j $(ECO_TIMING_JOBS) --only slack -D layout=$(FLOW_DIR)/$(1).def \
	  --out $(2) > $(FLOW_DIR)/logs/$(1)_signoff_timing.log 2>&1; \
	echo "$(1)_signoff_timing $$(( $$(date +%s) - start ))" > $(FLOW_DIR)/logs/$(1)_signoff_timing.time; \
	grep -E "^SIGNOFF (PARTIAL|FAIL)" $(FLOW_DIR)/logs/$(1)_signoff_timing.log || \
	  { tail -20 $(FLOW_DIR)/logs/$(1)_signoff_timing.log; exit 1; }
	@sha256sum $(foreach corner,$(VIEW_CORNERS),$(2)/parasitics/$(corner).spef) > $@
endef

$(ECO_TIMING): $(FLOW_DIR)/15_fill.odb
	$(call eco_timing,15_fill,$(ECO_TIMING_DIR))

$(ECO2_TIMING): $(FLOW_DIR)/16_eco.odb
	$(call eco_timing,16_eco,$(ECO2_TIMING_DIR))

cts: $(FLOW_DIR)/11_cts.odb
route: $(FLOW_DIR)/14_droute.odb
eco: $(FLOW_DIR)/16_eco2.odb
final: $(FLOW_DIR)/17_final.odb

# ---------------------------------------------------------------- ECO cases
# The first round of the ECO stage on a copy of a routed layout with a
# planted miss: the filled layout without the hold cells of one input
# (tests/cases/eco_hold_miss.tcl), or the final layout with one CRC path
# moved to slower cells (tests/cases/eco_setup_miss.tcl). The stage must
# change cells, reroute without a router violation, and pass sign-off's
# timing after.
ECO_CASE_DIR       := $(FLOW_DIR)/eco_case
ECO_SETUP_CASE_DIR := $(FLOW_DIR)/eco_setup_case

# eco_case DIR SOURCE CASE: plant, repair and time one case
define eco_case
	rm -rf $(1)
	mkdir -p $(1)/logs $(1)/reports
	cp $(2) $(1)/source.odb
	$(PNR_ENV) CASE_DIR=$(1) $(PNR) $(3) > $(1)/logs/plant.log 2>&1 || \
	  { tail -20 $(1)/logs/plant.log; exit 1; }
	@grep "^planted:" $(1)/logs/plant.log
	$(MAKE) --no-print-directory FLOW_DIR=$(1) -o $(1)/15_fill.odb $(1)/16_eco.odb
	@cat $(1)/reports/16_eco_before.rpt $(1)/reports/16_eco_summary.rpt
	@grep -qE "^cells (added|changed) *[1-9]" $(1)/reports/16_eco_summary.rpt || \
	  { echo "the ECO stage changed no cell"; exit 1; }
	@grep -q "^router DRC *0$$" $(1)/reports/16_eco_summary.rpt || \
	  { echo "the ECO stage left router violations"; exit 1; }
	signoff run signoff/frx.toml -j $(ECO_TIMING_JOBS) --only slack -D layout=$(1)/16_eco.def \
	  --out $(1)/signoff_after > $(1)/logs/signoff_after.log 2>&1; \
	grep -E "^(PASS|FAIL) +slack" $(1)/logs/signoff_after.log; \
	grep -qE "^PASS +slack" $(1)/logs/signoff_after.log
endef

eco-case: $(FLOW_DIR)/15_fill.odb
	$(call eco_case,$(ECO_CASE_DIR),$(FLOW_DIR)/15_fill.odb,tests/cases/eco_hold_miss.tcl)

eco-setup-case: $(FLOW_DIR)/16_eco2.odb
	$(call eco_case,$(ECO_SETUP_CASE_DIR),$(FLOW_DIR)/16_eco2.odb,tests/cases/eco_setup_miss.tcl)

# ---------------------------------------------------------------- views
# The netlist, DEF and LEF come from 17_final. The parasitics, each corner's
# timing view and each mode's constraints are written in a session of their
# own. Parasitics and constraints are OpenROAD's, as sign-off makes them.
VIEW_MODES := func shift capture

# open_view NAME SETTING: one view in an OpenROAD session, with its log
define open_view
	@echo "view $(1)"
	@RESULTS_DIR=$(FLOW_DIR) NUM_CORES=$(PNR_THREADS) VIEW_SDC_FILE=$(VIEW_SDC) $(2) \
	  openroad -no_splash -exit -threads $(PNR_THREADS) flow/final.tcl > $(FLOW_DIR)/logs/17_view_$(1).log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/logs/17_view_$(1).log; exit 1; }
endef

$(FINAL_DIR)/frx.spef: $(FLOW_DIR)/17_final.odb flow/final.tcl
	$(call open_view,spef,VIEW_PARASITICS=1)

$(FINAL_DIR)/frx_%.lib: $(FINAL_DIR)/frx.spef flow/final.tcl $(SCENE_INPUTS)
	$(call run_view,$*)

$(FINAL_DIR)/frx_%.sdc: $(FINAL_DIR)/frx.spef flow/final.tcl flow/probe_bounds.tcl $(SCENE_INPUTS)
	$(call open_view,$*,VIEW_MODE=$*)

views: $(FLOW_DIR)/17_final.odb $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/frx_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/frx_$(mode).sdc)
	$(write_manifest)

# The manifest names each view, its size, the target and script that write
# it and the commit that the tree was at. Sign-off's record of its figures
# in runs/signoff.csv does not count as a change, since the checks after it
# write the manifest again.
VIEW_TABLE := netlist:frx.v:views:flow/final.tcl \
              DEF:frx.def:views:flow/final.tcl \
              LEF:frx.lef:views:flow/final.tcl \
              SPEF:frx.spef:views:flow/final.tcl \
              $(foreach corner,$(VIEW_CORNERS),Liberty_$(corner):frx_$(corner).lib:views:flow/final.tcl) \
              $(foreach mode,$(VIEW_MODES),SDC_$(mode):frx_$(mode).sdc:views:flow/final.tcl) \
              GDS:frx.gds:gds:scripts/merge_gds.py

define write_manifest
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo none); \
	git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' 2>/dev/null || commit="$$commit+changes"; \
	{ echo "# MANIFEST : hand-off views of frx, written by make"; \
	  printf '%-12s %-16s %12s %-7s %-22s %s\n' view file bytes target generator commit; \
	  for row in $(VIEW_TABLE); do \
	    set -- $$(echo $$row | tr ':' ' '); \
	    bytes=$$(stat -c %s $(FINAL_DIR)/$$2 2>/dev/null || echo missing); \
	    printf '%-12s %-16s %12s %-7s %-22s %s\n' $$1 $$2 $$bytes $$3 $$4 $$commit; \
	  done; } > $(FINAL_DIR)/MANIFEST
endef

# The views are checked in OpenSTA against the DEF, the pin file and the
# project's own constraints. The bad case copies them with planted faults.
VIEW_CHECK = VIEW_DIR=$(FINAL_DIR) VIEW_WORK=$(FLOW_DIR)/check_views NUM_CORES=$(PNR_THREADS) CHECK_CASE=$(1) \
             sta -no_splash -exit -threads $(PNR_THREADS) scripts/check_views.tcl

check-views: views gds
	@mkdir -p $(FLOW_DIR)/logs
	$(call VIEW_CHECK,)

check-views-bad: views gds
	@mkdir -p $(FLOW_DIR)/logs
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/views_bad.tcl); \
	if $(call VIEW_CHECK,tests/cases/views_bad.tcl) > $(FLOW_DIR)/logs/check_views_bad.log 2>&1; then \
	  echo "tests/cases/views_bad.tcl passed scripts/check_views.tcl"; exit 1; fi; \
	for name in $$expected; do \
	  grep -q "^FAIL *$$name " $(FLOW_DIR)/logs/check_views_bad.log || \
	    { echo "tests/cases/views_bad.tcl was not caught by $$name"; tail -20 $(FLOW_DIR)/logs/check_views_bad.log; exit 1; }; \
	done; \
	grep -q "^FAIL *sdc_func .*output apb_pready has a delay and no timed path" $(FLOW_DIR)/logs/check_views_bad.log || \
	  { echo "tests/cases/views_bad.tcl: the probe bound written without -probe was not caught by sdc_func"; exit 1; }; \
	grep "^FAIL" $(FLOW_DIR)/logs/check_views_bad.log; \
	echo "tests/cases/views_bad.tcl failed as expected: $$expected"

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
	$(write_manifest)

backend: views gds

# ---------------------------------------------------------------- checks
# The clock figures, the shift run and the hold table time the final layout
# on sign-off's own parasitics of each corner. They need the output folder
# of a sign-off run that holds them, either a whole run or one of
# 'signoff run signoff/frx.toml --only slack --out DIR', given as SIGNOFF_DIR=DIR.
SIGNOFF_DIR ?= build/signoff/frx
check-backend check-backend-bad check-shift check-shift-bad hold-table hold-table-bad \
  check-reset-out check-reset-out-bad: export SIGNOFF_DIR := $(SIGNOFF_DIR)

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

check-backend: $(FLOW_DIR)/17_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(call run_check,scripts/check_backend.tcl,$(FLOW_DIR)/17_final.odb)

check-backend-bad: $(FLOW_DIR)/17_final.odb
	$(call expect_failures,scripts/check_backend.tcl,tests/cases/backend_bad.tcl,$(FLOW_DIR)/17_final.odb,check_backend_bad)

# Spare groups: kinds, regions, reach and ties. CI runs it on the placed
# layout with SPARES_DB=$(FLOW_DIR)/10_place.odb. A metal-only change gives
# the list of the spares that it uses as SPARES_USED.
SPARES_DB   ?= $(FLOW_DIR)/17_final.odb
SPARES_USED ?=
check-spares check-spares-bad check-spares-used-bad: export SPARES_USED := $(SPARES_USED)

check-spares: $(SPARES_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call run_check,scripts/check_spares.tcl,$(SPARES_DB))

check-spares-bad: $(SPARES_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call expect_failures,scripts/check_spares.tcl,tests/cases/spares_bad.tcl,$(SPARES_DB),check_spares_bad)

# The changed layout with its spares' wiring spoiled must fail the items of
# the used spares.
check-spares-used-bad: $(SPARES_DB)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@test -n "$(SPARES_USED)" || { echo "FAIL check-spares-used-bad needs SPARES_USED"; exit 1; }
	$(call expect_failures,scripts/check_spares.tcl,tests/cases/spares_used_bad.tcl,$(SPARES_DB),check_spares_used_bad)

# The map of the spares: their cells filled, the others in outline
spare-picture: $(FLOW_DIR)/17_final.odb
	DEF_FILE=$(FINAL_DIR)/frx.def IMAGE_FILE=$(FLOW_DIR)/spares.png RESOLUTION=0.25 \
	HIGHLIGHT_CELLS='$(shell sed -n 's/^set SPARE_PREFIX *//p' flow/settings.tcl)*' \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl
	convert $(FLOW_DIR)/spares.png -resize 640x runs/frx_spares.png

# ---------------------------------------------------------------- DRC draws
# Sign-off's DRC checks a fifth of the die's windows, drawn by its seed.
# Further seeds run side by side on the final layout, each in its own
# folder, and the windows of all draws are joined with the release run's.
DRC_SEEDS ?= 1 2 3 4 5 6 7
DRC_JOBS  ?= 2
DRC_DIR   ?= build/signoff/drc_seeds
# A metal-only change lists the windows that it touched and which draws held them.
DRC_CHANGED ?=

drc-seeds: $(FINAL_DIR)/frx.gds
	@mkdir -p $(DRC_DIR)
	@for seed in $(DRC_SEEDS); do \
	  { signoff run $(SIGNOFF_CONFIG) -j $(DRC_JOBS) --only drc --seed $$seed --out $(DRC_DIR)/seed$$seed \
	      > $(DRC_DIR)/seed$$seed.log 2>&1; \
	    grep -E "^(PASS|FAIL) +drc" $(DRC_DIR)/seed$$seed.log || tail -3 $(DRC_DIR)/seed$$seed.log; } & \
	done; wait
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FINAL_DIR)/frx.def $(DRC_CHANGED) \
	  --regions $(FLOW_DIR)/reports/hold_regions_17_final.rpt \
	  release=$(SIGNOFF_DIR) $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_DIR)/seed$(seed)) \
	  | tee $(DRC_DIR)/windows.rpt

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FINAL_DIR)/frx.def $(DRC_CHANGED) \
	  --regions $(FLOW_DIR)/reports/hold_regions_17_final.rpt \
	  release=$(SIGNOFF_DIR) $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_DIR)/seed$(seed)) \
	  | tee $(DRC_DIR)/windows.rpt

# The shift run is OpenSTA's, on the final DEF.
SHIFT_CHECK = REPORTS_DIR=$(FLOW_DIR)/reports TEST_SDC_FILE=$(FLOW_TEST_SDC) \
              CHECK_DEF=$(FINAL_DIR)/frx.def CHECK_CASE=$(1) \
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
	grep -q "^FAIL.*spare_planted_flop" $(FLOW_DIR)/logs/check_shift_bad.log && \
	  { echo "the planted spare flop was reported"; exit 1; }; \
	grep "^FAIL" $(FLOW_DIR)/logs/check_shift_bad.log; \
	echo "tests/cases/shift_bad.tcl failed as expected: $$expected"

# The hold table takes one OpenSTA session a mode and corner, as sign-off
# times them, HOLD_JOBS at a time, and a join of their rows that runs the
# table's checks. A session holds about 3 GB.
HOLD_MODES    := func shift capture
HOLD_CORNERS  := SS TT FF
HOLD_SESSIONS := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(mode)/$(corner)))
HOLD_JOBS     ?= 3
HOLD_THREADS  := 2

# hold_sessions REPORTS CASE LOG SESSIONS: the sessions, each with its own log
define hold_sessions
	printf '%s\n' $(4) | tr / ' ' | \
	xargs -P $(HOLD_JOBS) -n 2 sh -c 'REPORTS_DIR=$(1) CHECK_DEF=$(FINAL_DIR)/frx.def CHECK_CASE=$(2) \
	  HOLD_MODE=$$0 HOLD_CORNER=$$1 openroad -no_splash -exit -threads $(HOLD_THREADS) scripts/hold_table.tcl \
	  > $(FLOW_DIR)/logs/$(3)_$$0_$$1.log 2>&1 || { echo "session $$0 $$1 failed"; tail -5 $(FLOW_DIR)/logs/$(3)_$$0_$$1.log; exit 1; }'
endef

HOLD_JOIN = REPORTS_DIR=$(1) HOLD_SESSIONS="$(2)" tclsh scripts/hold_table_join.tcl

hold-table: $(FLOW_DIR)/17_final.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@rm -f $(FLOW_DIR)/reports/hold_table*.rpt $(FLOW_DIR)/reports/hold_table*.tsv; \
	status=0; \
	start=$$(date +%s); \
	$(call hold_sessions,$(FLOW_DIR)/reports,,hold_table,$(HOLD_SESSIONS)) || status=1; \
	echo "hold table sessions: $$(( $$(date +%s) - start )) s at $(HOLD_JOBS) a time"; \
	$(call HOLD_JOIN,$(FLOW_DIR)/reports,$(HOLD_SESSIONS)) > $(FLOW_DIR)/logs/hold_table.log 2>&1 || status=1; \
	cat $(FLOW_DIR)/logs/hold_table.log; \
	exit $$status

# The planted case needs the functional and capture sessions at FF alone.
HOLD_CASE_SESSIONS := func/FF capture/FF

hold-table-bad: $(FLOW_DIR)/17_final.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/hold_table_case
	@rm -f $(FLOW_DIR)/reports/hold_table_case/*; \
	expected=$$(sed -n 's/^# expect: //p' tests/cases/hold_table_bad.tcl); \
	$(call hold_sessions,$(FLOW_DIR)/reports/hold_table_case,tests/cases/hold_table_bad.tcl,hold_table_bad,$(HOLD_CASE_SESSIONS)) || exit 1; \
	if $(call HOLD_JOIN,$(FLOW_DIR)/reports/hold_table_case,$(HOLD_CASE_SESSIONS)) > $(FLOW_DIR)/logs/hold_table_bad.log 2>&1; then \
	  echo "tests/cases/hold_table_bad.tcl passed scripts/hold_table.tcl"; exit 1; fi; \
	for name in $$expected; do \
	  grep -q "^FAIL *$$name " $(FLOW_DIR)/logs/hold_table_bad.log || \
	    { echo "tests/cases/hold_table_bad.tcl was not caught by $$name"; tail -20 $(FLOW_DIR)/logs/hold_table_bad.log; exit 1; }; \
	done; \
	grep -q "^FAIL *test_pins .*capture/FF scan_en timed at 0 of" $(FLOW_DIR)/logs/hold_table_bad.log || \
	  { echo "tests/cases/hold_table_bad.tcl: scan_en held in capture was not caught by test_pins"; exit 1; }; \
	grep -h "^planted" $(FLOW_DIR)/logs/hold_table_bad_*.log; \
	grep "^FAIL" $(FLOW_DIR)/logs/hold_table_bad.log; \
	echo "tests/cases/hold_table_bad.tcl failed as expected: $$expected"

# The path from rst_apb_n to apb_pready at SS in the functional mode, on
# sign-off's parasitics. The bad cases are release 1.4's constraints, which
# cut that path, and the bound written without -probe, which cuts the
# clocked path to the port.
RESET_OUT_CHECK = CHECK_DEF=$(FINAL_DIR)/frx.def RESET_OUT_SDC=$(1) \
                  openroad -no_splash -exit -threads $(PNR_THREADS) scripts/check_reset_out.tcl
RESET_OUT_CASES := tests/cases/reset_out_bad/func.sdc tests/cases/reset_out_cut.sdc

check-reset-out: $(FLOW_DIR)/17_final.odb
	$(call RESET_OUT_CHECK,constraints/func.sdc)

check-reset-out-bad: $(FLOW_DIR)/17_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@for case in $(RESET_OUT_CASES); do \
	  log=$(FLOW_DIR)/logs/check_reset_out_bad_$$(basename $$(dirname $$case))_$$(basename $$case .sdc).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expected" ] || { echo "$$case names no expected failure"; exit 1; }; \
	  if $(call RESET_OUT_CHECK,$$case) > $$log 2>&1; then \
	    echo "$$case passed scripts/check_reset_out.tcl"; exit 1; fi; \
	  for name in $$expected; do \
	    grep -q "^FAIL *$$name " $$log || \
	      { echo "$$case was not caught by $$name"; tail -20 $$log; exit 1; }; \
	  done; \
	  grep "^FAIL" $$log; \
	  echo "$$case failed as expected: $$expected"; \
	done

.PHONY: hold-table hold-table-bad check-reset-out check-reset-out-bad

backend-checks: check-backend check-shift hold-table check-backend-bad check-shift-bad hold-table-bad
