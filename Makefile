# ----------------------------------------------------------------------------
# Makefile : build targets of the frx block
# ----------------------------------------------------------------------------

NETLIST   ?= build/synth/frx.v
SIGNOFF_CONFIG ?= signoff/frx.toml
FLOW_SDC  ?= constraints/flow.sdc
FLOW_DIR  ?= build/flow
PIN_FILE  := constraints/frx.pins

# The first target is the default.
all: place

include $(wildcard tools/*.mk)

.PHONY: FORCE floorplan global-place place check-floorplan check-floorplan-bad \
        layout-picture signoff-early flow-times pins-file check-pins-file clean-flow \
        scan-stitch-bad

# ---------------------------------------------------------------- layout stages
# A stage is redone when the hash of its inputs changes: the database before
# it, its script, its own part of the settings and the files it reads.
define stage
$(FLOW_DIR)/$(1).hash: $(3) flow/$(2).tcl flow/load.tcl FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); \
	   awk '/^# -+ [a-z_]+$$$$/ {part = $$$$NF} part == "common" || part == "$(2)"' \
	     flow/settings.tcl; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	$$(call run_stage,$(1),$(2))
endef

# Constraint files source one another, so every one of them counts.
SDC_INPUTS := $(FLOW_SDC) $(wildcard constraints/*.sdc)

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST) $(SDC_INPUTS)))
$(eval $(call stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb $(PIN_FILE)))
$(eval $(call stage,4_taps,taps,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_pdn,pdn,$(FLOW_DIR)/4_taps.odb))
$(eval $(call stage,6_scan_swap,scan_swap,$(FLOW_DIR)/5_pdn.odb))
$(eval $(call stage,7_gpl,gpl,$(FLOW_DIR)/6_scan_swap.odb $(SDC_INPUTS)))
$(eval $(call stage,8_scan,scan_stitch,$(FLOW_DIR)/7_gpl.odb))
$(eval $(call stage,9_repair,repair,$(FLOW_DIR)/8_scan.odb $(SDC_INPUTS)))
$(eval $(call stage,9_spares,spares,$(FLOW_DIR)/9_repair.odb))
$(eval $(call stage,10_place,dpl,$(FLOW_DIR)/9_spares.odb $(SDC_INPUTS)))

floorplan: $(FLOW_DIR)/5_pdn.odb

# What CI runs: through global placement and the stitched chains
global-place: $(FLOW_DIR)/8_scan.odb

place: $(FLOW_DIR)/10_place.odb

flow-times:
	@cat $(FLOW_DIR)/logs/*.time | sort -n

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------- floorplan checks
check-floorplan: $(FLOW_DIR)/10_place.odb
	$(call run_check,scripts/check_floorplan.tcl,$(FLOW_DIR)/10_place.odb)

# The bad case must fail every check that its header names.
check-floorplan-bad: $(FLOW_DIR)/10_place.odb
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/floorplan_bad.tcl); \
	if $(call run_check,scripts/check_floorplan.tcl,$(FLOW_DIR)/10_place.odb,tests/cases/floorplan_bad.tcl) \
	     > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "bad floorplan passed the check"; exit 1; fi; \
	for name in $$expected; do \
	  grep -q "^FAIL *$$name " $(FLOW_DIR)/logs/check_floorplan_bad.log || \
	    { echo "bad floorplan was not caught by $$name"; exit 1; }; \
	done; \
	grep -q "^FAIL.*spare_planted_flop" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	  { echo "the planted spare flop was reported"; exit 1; }; \
	echo "bad floorplan failed as expected: $$expected"

# The stitch stage walks its chains. The bad case takes a flop off one of
# them in a scratch folder, which must fail the walk.
STITCH_CASE_DIR := $(FLOW_DIR)/stitch_case

scan-stitch-bad: $(FLOW_DIR)/7_gpl.odb
	@rm -rf $(STITCH_CASE_DIR); mkdir -p $(STITCH_CASE_DIR)/reports
	@cp $(FLOW_DIR)/7_gpl.odb $(STITCH_CASE_DIR)/
	@if $(PNR_ENV) RESULTS_DIR=$(STITCH_CASE_DIR) REPORTS_DIR=$(STITCH_CASE_DIR)/reports \
	     STITCH_CASE=tests/cases/stitch_bad.tcl $(PNR) flow/scan_stitch.tcl \
	     > $(STITCH_CASE_DIR)/stitch.log 2>&1; then \
	  echo "tests/cases/stitch_bad.tcl passed flow/scan_stitch.tcl"; exit 1; fi; \
	grep "^planted" $(STITCH_CASE_DIR)/stitch.log; \
	grep "^FAIL chains 1 flops" $(STITCH_CASE_DIR)/stitch.log || \
	  { echo "tests/cases/stitch_bad.tcl was not caught by chains"; tail -5 $(STITCH_CASE_DIR)/stitch.log; exit 1; }; \
	grep -q "spare_planted_flop" $(STITCH_CASE_DIR)/stitch.log && \
	  { echo "the spare flop was counted off a chain"; exit 1; }; \
	echo "tests/cases/stitch_bad.tcl failed as expected: chains"

pins-file:
	python3 scripts/make_pins.py rtl/frx.v > $(PIN_FILE)

check-pins-file:
	python3 scripts/make_pins.py rtl/frx.v | diff -q - $(PIN_FILE)

# ---------------------------------------------------------------- placed views
# Cells are drawn only at a quarter micron a pixel or finer.
layout-picture: $(FLOW_DIR)/10_place.odb
	DEF_FILE=$(FLOW_DIR)/10_place.def IMAGE_FILE=$(FLOW_DIR)/placed.png RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# The README's picture: the routed block, drawn fine and scaled to 640 pixels
routed-picture: $(FLOW_DIR)/17_final.odb
	DEF_FILE=$(FLOW_DIR)/final/frx.def IMAGE_FILE=$(FLOW_DIR)/routed.png RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
	convert $(FLOW_DIR)/routed.png -resize 640x runs/frx_layout.png

signoff-early: $(FLOW_DIR)/10_place.odb
	signoff run signoff/frx.toml --early $(FLOW_DIR)/10_place.def

# ---------------------------------------------------------------- continuous integration
SIGNOFF_JOBS ?= 8
CI_CHECKS    ?= ci-function ci-model ci-place ci-floorplan ci-equivalence ci-early ci-dft

.PHONY: all ci ci-spares $(CI_CHECKS)

ci-function:
	signoff run signoff/frx.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function

ci-model: test-model check-cases

ci-place: place

ci-dft: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

ci-floorplan: check-floorplan check-floorplan-bad scan-stitch-bad ci-spares

# The spare check on the placed layout, before the clock tree
ci-spares:
	$(MAKE) --no-print-directory check-spares check-spares-bad SPARES_DB=$(FLOW_DIR)/10_place.odb

ci-equivalence: equivalence

ci-early:
	$(MAKE) signoff-early

# Every check runs, and the summary line counts them.
ci:
	@passed=0; failed=0; missed=""; \
	for check in $(CI_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
include flow/backend.mk
include flow/regions.mk
include flow/macro_clocks.mk
include flow/test_power.mk

# ---------------------------------------------------------------- sign-off
# The IR check feeds each supply at the bumps over its footprints. The feed
# points follow the die, so the committed file must match the final layout.
POWER_SOURCES := signoff/frx_power.toml

power-sources: $(FLOW_DIR)/17_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/final/frx.def > $(POWER_SOURCES)

check-power-sources: $(FLOW_DIR)/17_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/final/frx.def | diff -q - $(POWER_SOURCES)

# Everything from a clean checkout to GDS, the whole sign-off, then the
# project's own checks on the routed layout. The own checks read the final
# layout and sign-off's parasitics only, so they run side by side, each with
# its log, once the layout and its views are built.
SIGNOFF_OWN  := check-power-sources check-backend check-spares check-shift hold-table macro-clocks \
                hold-regions check-views signoff-scan signoff-xcheck test-power check-reset-out
SIGNOFF_LOGS := $(FLOW_DIR)/logs/signoff
BUILT        := $(foreach stage,16_eco 16_eco2 17_final,-o $(FLOW_DIR)/$(stage).odb)

signoff: signoff-layout

signoff-layout: views gds
	@mkdir -p $(SIGNOFF_LOGS); passed=0; failed=0; missed=""; \
	echo "==== signoff-run"; \
	if $(MAKE) --no-print-directory signoff-run; then passed=1; \
	else failed=1; missed=" signoff-run"; fi; \
	for check in $(SIGNOFF_OWN); do \
	  { $(MAKE) --no-print-directory $(BUILT) $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$check.status; } & \
	done; \
	wait; \
	for check in $(SIGNOFF_OWN); do \
	  echo "==== $$check"; \
	  grep -E "^(PASS|FAIL)" $(SIGNOFF_LOGS)/$$check.log || tail -5 $(SIGNOFF_LOGS)/$$check.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$check.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A candidate records its figures in runs/signoff.csv. A release run, from
# a clean checkout of the commit that holds that record, applies sign-off's
# release bars instead and compares its figures with the record:
# make signoff RELEASE=1.
SIGNOFF_MODE := $(if $(RELEASE),--release,--record)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE)

# The planted bad cases of the own checks of the routed layout, on a built
# layout. Each must fail as its header says.
BAD_CASES := check-backend-bad check-spares-bad check-shift-bad hold-table-bad macro-clocks-bad test-power-bad \
             hold-regions-bad check-views-bad check-reset-out-bad

bad-cases:
	@mkdir -p $(SIGNOFF_LOGS); missed=""; \
	for case in $(BAD_CASES); do \
	  { $(MAKE) --no-print-directory $(BUILT) $$case > $(SIGNOFF_LOGS)/$$case.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$case.status; } & \
	done; \
	wait; \
	for case in $(BAD_CASES); do \
	  echo "==== $$case"; \
	  grep -E "^FAIL|failed as expected" $(SIGNOFF_LOGS)/$$case.log || tail -5 $(SIGNOFF_LOGS)/$$case.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$case.status)" = 0 ] || missed="$$missed $$case"; \
	done; \
	[ -z "$$missed" ] || { echo "not caught:$$missed"; exit 1; }; \
	echo "every planted case failed as expected"

signoff-scan:
	$(MAKE) scan-shift DFT_NETLIST=$(FLOW_DIR)/final/frx.v

signoff-xcheck:
	$(MAKE) reset-xcheck DFT_NETLIST=$(FLOW_DIR)/final/frx.v

.PHONY: power-sources check-power-sources signoff signoff-layout signoff-run bad-cases signoff-scan signoff-xcheck
