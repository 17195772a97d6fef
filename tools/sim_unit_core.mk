# ----------------------------------------------------------------------------
# sim_unit_core.mk : unit smoke tests of the reorder units
# ----------------------------------------------------------------------------

CORE_UNIT_SELF    := $(lastword $(MAKEFILE_LIST))
CORE_UNIT_BUILD   ?= build/unit_core
CORE_UNIT_THREADS ?= 4
CORE_UNIT_NAMES   := flit_dec wr_pool rob_ctl bank_slice acknak
CORE_UNIT_FAULTS  := tests/cases/unit_core_faults.txt
CORE_UNIT_RTL     ?= rtl

CORE_UNIT_MODELS  := tests/unit/reorder/icg_cell.v tb/models/fakeram_256x128.v
CORE_UNIT_CLUSTER := clock_gate sram_256x128 flit_dec wr_pool rob_ctl bank_slice acknak

CORE_UNIT_MODULES_flit_dec   := flit_dec
CORE_UNIT_MODULES_acknak     := acknak
CORE_UNIT_MODULES_bank_slice := clock_gate sram_256x128 bank_slice
CORE_UNIT_MODULES_rob_ctl    := $(CORE_UNIT_CLUSTER)
CORE_UNIT_MODULES_wr_pool    := $(CORE_UNIT_CLUSTER)

CORE_UNIT_EXTRA_bank_slice   := $(CORE_UNIT_MODELS)
CORE_UNIT_EXTRA_rob_ctl      := $(CORE_UNIT_MODELS) tests/unit/reorder/reorder_cluster.v
CORE_UNIT_EXTRA_wr_pool      := $(CORE_UNIT_MODELS) tests/unit/reorder/reorder_cluster.v

# sources of bench $(1), with the RTL from folder $(2)
core_unit_files = $(CORE_UNIT_EXTRA_$(1)) \
  $(addprefix $(2)/,$(addsuffix .v,$(CORE_UNIT_MODULES_$(1)))) tests/unit/$(1)/tb_$(1).sv

# A bench passes when the tool exits 0 and the last line that the bench
# prints is UNIT PASS. Verilator's closing report lines start with "- ".
define core_unit_verdict
	@grep -v '^- ' $(1) | tail -n 1 | grep -qx "UNIT PASS" || { echo "FAIL $(2): see $(1)"; exit 1; }
	@echo "PASS $(2)"
endef

.PHONY: unit-core unit-core-sim unit-core-verilate unit-core-inject core-unit-run

unit-core: unit-core-sim unit-core-verilate unit-core-inject

unit-core-sim: $(addprefix unit-core-sim-,$(CORE_UNIT_NAMES))

unit-core-verilate: $(addprefix unit-core-verilate-,$(CORE_UNIT_NAMES))

# ---------------------------------------------------------------- simulator
unit-core-sim-%:
	@mkdir -p $(CORE_UNIT_BUILD)/$*
	poppy sim --timescale 1ns/1ps +incdir+tests/unit/reorder \
	  $(call core_unit_files,$*,$(CORE_UNIT_RTL)) --top tb_$* \
	  > $(CORE_UNIT_BUILD)/$*/poppy.log 2>&1 \
	  || { tail -n 20 $(CORE_UNIT_BUILD)/$*/poppy.log; exit 1; }
	$(call core_unit_verdict,$(CORE_UNIT_BUILD)/$*/poppy.log,$* in poppy)

# ---------------------------------------------------------------- Verilator, as sign-off builds the bench
unit-core-verilate-%:
	@mkdir -p $(CORE_UNIT_BUILD)/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
	  --build-jobs $(CORE_UNIT_THREADS) --timescale 1ns/1ps -Itests/unit/reorder \
	  --top-module tb_$* -Mdir $(CORE_UNIT_BUILD)/$*/obj \
	  $(call core_unit_files,$*,$(CORE_UNIT_RTL)) \
	  > $(CORE_UNIT_BUILD)/$*/verilator_build.log 2>&1 \
	  || { tail -n 20 $(CORE_UNIT_BUILD)/$*/verilator_build.log; exit 1; }
	$(CORE_UNIT_BUILD)/$*/obj/Vtb_$* > $(CORE_UNIT_BUILD)/$*/verilator.log 2>&1 \
	  || { tail -n 20 $(CORE_UNIT_BUILD)/$*/verilator.log; exit 1; }
	$(call core_unit_verdict,$(CORE_UNIT_BUILD)/$*/verilator.log,$* in Verilator)

# ---------------------------------------------------------------- faults are caught
# Each fault is applied to a copy of the RTL, and its bench must fail.
unit-core-inject:
	@mkdir -p $(CORE_UNIT_BUILD)/inject
	@for name in $$(awk '!/^#/ && NF {print $$1}' $(CORE_UNIT_FAULTS)); do \
	  dir=$(CORE_UNIT_BUILD)/inject/$$name; \
	  bench=$$(python3 tests/unit/reorder/apply_fault.py $(CORE_UNIT_FAULTS) $$name $$dir/rtl) || exit 1; \
	  if $(MAKE) --no-print-directory -f $(CORE_UNIT_SELF) unit-core-sim-$$bench \
	       CORE_UNIT_RTL=$$dir/rtl CORE_UNIT_BUILD=$$dir > $$dir/make.log 2>&1; then \
	    echo "FAIL fault $$name: the $$bench bench passed"; exit 1; \
	  fi; \
	  echo "PASS fault $$name caught by the $$bench bench"; \
	done
