# ----------------------------------------------------------------------------
# eco.mk : release 1.3.1 as a metal-only change of release 1.3
# ----------------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(wildcard rtl/*.v tb/*.sv tb/models/*.v model/refmodel/*.py) scripts/gen_cases.py
ECO_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-synth

# ---------------------------------------------------------------- patched copy
# The copy holds the RTL, reference model, testbench and case generator with
# every patch applied, and the cases that the patched model writes into it.
# It is made anew when the hash of the committed files or patches changes.
$(ECO_DIR)/src.hash: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_DIR)/src.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || \
	    { echo "$$patch does not apply to the committed sources"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	@cd $(ECO_SRC) && python3 scripts/gen_cases.py > gen_cases.log 2>&1 || \
	  { tail -20 gen_cases.log; exit 1; }
	@echo "cases written by the patched model into $(ECO_SRC)/tests/cases"
	@touch $@

eco-src: $(ECO_SRC)/applied

# ---------------------------------------------------------------- synthesis
# The patched RTL goes through the same synthesis script as release 1.3.
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)" synth

# ---------------------------------------------------------------- base
# The change starts from the final layout that the unchanged flow builds
# from the unchanged RTL, which must be release 1.3's to the byte. A base
# that differs stops here. Given release 1.3's final DEF from another build
# as ECO_REFERENCE_DEF, sign-off's frozen check then shows what differs.
BASE_FLOW := build/flow
ECO_REFERENCE_DEF ?=

.PHONY: eco-base

$(ECO_DIR)/base.checked: $(BASE_FLOW)/17_final.odb eco/base.sha256
	@mkdir -p $(@D)
	@if sha256sum --check --quiet eco/base.sha256; then \
	  echo "PASS base $(BASE_FLOW)/final/frx.def is release 1.3's: $$(cut -c1-16 eco/base.sha256)"; \
	else \
	  echo "FAIL base $(BASE_FLOW)/final/frx.def is not release 1.3's: $$(sha256sum $(BASE_FLOW)/final/frx.def | cut -c1-16)"; \
	  if [ -n "$(ECO_REFERENCE_DEF)" ]; then \
	    signoff run signoff/frx_base.toml --only frozen -D reference=$(ECO_REFERENCE_DEF) \
	      --out build/signoff/frx_base | grep -E "frozen|^SIGNOFF"; \
	  fi; \
	  exit 1; \
	fi
	@touch $@

eco-base: $(ECO_DIR)/base.checked

# ---------------------------------------------------------------- synthesis as a file
# Outside its own synthesis run, the patched netlist is a file that the
# change depends on.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_SYNTH)/frx.v: $(ECO_SRC)/applied FORCE
	@$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)" synth
endif

# ---------------------------------------------------------------- change
# The edit list: the cones that differ between the two syntheses, written
# as spare cells of release 1.3 and the nets that they tap. It must name
# exactly the spares of the committed eco/spares_used.txt.
ECO_EDITS      := $(ECO_FLOW)/edits.txt
ECO_RELEASE_DB := $(BASE_FLOW)/17_final.odb

$(ECO_FLOW)/edits.hash: $(ECO_DIR)/base.checked $(ECO_SYNTH)/frx.v scripts/eco_spares.py eco/spares_used.txt \
                        flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum eco/base.sha256 $(filter-out $(ECO_DIR)/base.checked FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_EDITS): $(ECO_FLOW)/edits.hash
	@mkdir -p $(ECO_FLOW)/logs
	@echo "stage eco_spares"
	@start=$$(date +%s); \
	python3 scripts/eco_spares.py > $(ECO_FLOW)/logs/eco_spares.log 2>&1; \
	status=$$?; \
	echo "eco_spares $$(( $$(date +%s) - start ))" > $(ECO_FLOW)/logs/eco_spares.time; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_FLOW)/logs/eco_spares.log; exit $$status; fi
	@grep -E "^(changed|u_apb_regs)" $(ECO_FLOW)/logs/eco_spares.log

# Edit, route the touched nets with every other wire held, take their
# wiring out of the scratch route, and save it into the edited database.
# Each step keeps its result, and the router runs at a fixed thread count.
ECO_ROUTE_STEPS := $(addprefix $(ECO_FLOW)/,16_eco2_edit.odb 16_eco2_route.def 16_eco2_wires.def 16_eco2.odb)

ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_ROUTE_STEPS): private FLOW_DIR = $(ECO_FLOW)
$(ECO_ROUTE_STEPS): private PNR_THREADS = 4
$(ECO_ROUTE_STEPS): private PNR_ENV += ECO_RELEASE_DB=$(ECO_RELEASE_DB) ECO_EDIT_LIST=$(ECO_EDITS)

$(ECO_FLOW)/16_eco2_edit.hash: $(ECO_EDITS) flow/eco_spares_edit.tcl flow/load.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_RELEASE_DB) || { echo "no release database $(ECO_RELEASE_DB)"; exit 1; }
	@sha256sum eco/base.sha256 $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/16_eco2_edit.odb: $(ECO_FLOW)/16_eco2_edit.hash
	$(call run_stage,16_eco2_edit,eco_spares_edit)

$(ECO_FLOW)/16_eco2_route.def: $(ECO_FLOW)/16_eco2_edit.odb flow/eco_spares_route.tcl
	$(call run_stage,16_eco2_route,eco_spares_route)

$(ECO_FLOW)/16_eco2_wires.def: $(ECO_FLOW)/16_eco2_route.def scripts/eco_def_splice.py
	@echo "stage 16_eco2_splice"
	@start=$$(date +%s); \
	python3 scripts/eco_def_splice.py $(ECO_FLOW)/16_eco2_edit.def $< $(ECO_FLOW)/16_eco2_touched.txt $@ \
	  > $(ECO_FLOW)/logs/16_eco2_splice.log 2>&1; \
	status=$$?; \
	echo "16_eco2_splice $$(( $$(date +%s) - start ))" > $(ECO_FLOW)/logs/16_eco2_splice.time; \
	if [ $$status -ne 0 ]; then cat $(ECO_FLOW)/logs/16_eco2_splice.log; exit $$status; fi

$(ECO_FLOW)/16_eco2.odb: $(ECO_FLOW)/16_eco2_wires.def flow/eco_spares_save.tcl
	$(call run_stage,16_eco2,eco_spares_save)
	@cat $(ECO_FLOW)/reports/eco_route.rpt
endif

.PHONY: eco-spares eco-route
eco-spares: $(ECO_EDITS)
eco-route: $(ECO_FLOW)/16_eco2.odb

# ---------------------------------------------------------------- sign-off
# The changed layout is signed off with frx_eco.toml, and every own check of
# the routed layout reads it: its folder, parasitics, RTL copy and spares.
# Scan chains and the filled layout before the ECO stage are release 1.3's,
# which the change leaves as they were.
ECO_SIGNOFF_DIR := build/signoff/frx_eco
ECO_MAKE := FLOW_DIR=$(ECO_FLOW) SIGNOFF_CONFIG=signoff/frx_eco.toml SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
            SPARES_USED=eco/spares_used.txt HOLD_FILL_DB=$(BASE_FLOW)/15_fill.odb \
            DFT_BUILD=$(ECO_DIR)/dft DFT_CHAINS=$(BASE_FLOW)/reports/8_scan_chains.txt \
            DFT_BEATS=$(ECO_SRC)/tests/cases/workload/beats.hex DFT_DESIGN=eco/design.json \
            POWER_DIR=build/signoff/frx_eco_power POWER_CONFIG=signoff/frx_eco \
            DRC_DIR=build/signoff/frx_eco_drc_seeds \
            DRC_CHANGED="--changed-nets $(ECO_FLOW)/16_eco2_touched.txt --changed-cells eco/spares_used.txt" \
            -o $(ECO_FLOW)/16_eco2.odb

.PHONY: signoff signoff-base eco-layout eco-make

eco-layout: $(ECO_FLOW)/16_eco2.odb eco-src
	$(MAKE) --no-print-directory $(ECO_MAKE) views gds

signoff: eco-layout
	$(MAKE) --no-print-directory $(ECO_MAKE) signoff-layout

# Release 1.3 itself, which the change leaves buildable
signoff-base:
	$(MAKE) --no-print-directory signoff-layout

# Any target on the changed layout, for example make eco-make ECO_TARGET=hold-table
eco-make:
	$(MAKE) --no-print-directory $(ECO_MAKE) $(ECO_TARGET)

# ---------------------------------------------------------------- planted cases
# A base whose final DEF differs by one character must fail the digest.
eco-base-bad: $(BASE_FLOW)/17_final.odb
	@mkdir -p $(ECO_DIR)/base_bad/$(BASE_FLOW)/final
	@sed '1s/$$/ /' $(BASE_FLOW)/final/frx.def > $(ECO_DIR)/base_bad/$(BASE_FLOW)/final/frx.def
	@if (cd $(ECO_DIR)/base_bad && sha256sum --check --quiet $(CURDIR)/eco/base.sha256) > /dev/null 2>&1; then \
	  echo "FAIL a changed base passed the digest of eco/base.sha256"; exit 1; fi
	@echo "a base changed by one character failed the digest as expected"

# The planted cases of the own checks on the changed layout, and the spares' own
eco-bad-cases:
	$(MAKE) --no-print-directory $(ECO_MAKE) bad-cases BAD_CASES="$(BAD_CASES) check-spares-used-bad eco-base-bad"

.PHONY: eco-base-bad eco-bad-cases

# ---------------------------------------------------------------- reason for the change
# The patched bench's run readonly on release 1.3's RTL must fail: its
# failures are the change's reason. The target passes only when it does.
ECO_OLD_RTL_DIR := $(ECO_DIR)/old_rtl
RELEASE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco-old-rtl: $(ECO_SRC)/applied
	@mkdir -p $(ECO_OLD_RTL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 \
	  --top-module frx_tb -Mdir $(ECO_OLD_RTL_DIR)/obj -o ../frx_tb \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RELEASE_RTL) \
	  tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v $(ECO_SRC)/tb/frx_tb.sv \
	  > $(ECO_OLD_RTL_DIR)/build.log 2>&1 || { tail -20 $(ECO_OLD_RTL_DIR)/build.log; exit 1; }
	@$(ECO_OLD_RTL_DIR)/frx_tb +test=readonly +period_ns=0.8889 > $(ECO_OLD_RTL_DIR)/readonly.log 2>&1 || true
	@grep -v '^- ' $(ECO_OLD_RTL_DIR)/readonly.log | grep -m 4 ERROR || true
	@grep -v '^- ' $(ECO_OLD_RTL_DIR)/readonly.log | tail -n 1 | grep -qx "BENCH FAIL" || \
	  { echo "FAIL the run readonly did not fail on release 1.3's RTL"; exit 1; }
	@echo "the run readonly failed on release 1.3's RTL, as it must"

.PHONY: eco-old-rtl

# ---------------------------------------------------------------- touched paths
# Worst setup at SS and hold at FF through each touched net and into each
# changed register, on release 1.3 (with the parasitics of a sign-off run of
# it, ECO_BASE_SIGNOFF_DIR) and on the change (with its own sign-off's).
ECO_PATHS_DIR        := $(ECO_DIR)/paths
ECO_BASE_SIGNOFF_DIR ?= build/signoff/frx
ECO_PATH_SESSIONS    := func/SS func/FF capture/FF

eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@awk '$$1 == "connect" && $$3 == "D" {print $$2}' $(ECO_EDITS) > $(ECO_PATHS_DIR)/registers.txt
	@test -s $(ECO_PATHS_DIR)/registers.txt || { echo "FAIL no changed register in $(ECO_EDITS)"; exit 1; }
	@for session in $(ECO_PATH_SESSIONS); do \
	  set -- $$(echo $$session | tr / ' '); \
	  for side in before after; do \
	    if [ $$side = before ]; then def=$(BASE_FLOW)/final/frx.def; dir=$(ECO_BASE_SIGNOFF_DIR); \
	    else def=$(ECO_FLOW)/final/frx.def; dir=$(ECO_SIGNOFF_DIR); fi; \
	    CHECK_DEF=$$def SIGNOFF_DIR=$$dir PATHS_MODE=$$1 PATHS_CORNER=$$2 \
	      PATHS_NETS=$(ECO_FLOW)/16_eco2_touched.txt PATHS_REGISTERS=$(ECO_PATHS_DIR)/registers.txt \
	      openroad -no_splash -exit -threads 2 scripts/eco_paths.tcl \
	      > $(ECO_PATHS_DIR)/$${side}_$$1_$$2.log 2>&1 & \
	  done; \
	  wait; \
	done
	@for log in $(ECO_PATHS_DIR)/*_*_*.log; do \
	  grep -q "^Error\|^\[ERROR" $$log && { echo "FAIL $$log"; tail -3 $$log; exit 1; }; \
	  grep -E "^(func|capture) " $$log; \
	done

.PHONY: eco-paths
