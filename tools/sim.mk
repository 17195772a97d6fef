# ----------------------------------------------------------------------------
# sim.mk : top-level testbench runs, reference model and cases
# ----------------------------------------------------------------------------

BENCH_BUILD   ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  := 0.8889
BENCH_RUNS    := workload errors replay backpressure backpressure-seed7 resets apb testmode random readonly stall linerate

# plusargs of each run; a run is +test=NAME unless listed here
BENCH_ARGS_backpressure-seed7 := +test=backpressure +seed=7

BENCH_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v tb/frx_tb.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_EXE   := $(BENCH_BUILD)/verilator/frx_tb
CASE_NAMES  := workload errors replay backpressure resets apb testmode random readonly stall linerate

bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD)

# A run passes only when the last line that the bench prints is BENCH PASS.
# Verilator's closing report lines start with "- ".
define bench_verdict
	@grep -v '^- ' $(1) | tail -n 1 | grep -qx "BENCH PASS" || { echo "FAIL $(2): see $(1)"; exit 1; }
	@grep '^FIGURE' $(1) || true
	@echo "PASS $(2)"
endef

.PHONY: bench sim test-model cases check-cases bench-nak-faults

# ---------------------------------------------------------------- Verilator
$(BENCH_EXE): $(BENCH_FILES) design.json $(BENCH_RTL)
	@mkdir -p $(BENCH_BUILD)/verilator $(BENCH_BUILD)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  --top-module frx_tb -Mdir $(BENCH_BUILD)/verilator/obj -o ../frx_tb \
	  -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_BUILD)/logs/verilator_build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/logs/verilator_build.log; exit 1; }

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(BENCH_EXE)
	@mkdir -p $(BENCH_BUILD)/logs
	@/usr/bin/time -f "%e s" -o $(BENCH_BUILD)/logs/bench-$*.time \
	  $(BENCH_EXE) $(call bench_args,$*) > $(BENCH_BUILD)/logs/bench-$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_BUILD)/logs/bench-$*.log,bench-$* ($$(cat $(BENCH_BUILD)/logs/bench-$*.time)))

# ---------------------------------------------------------------- ACK/NAK faults are caught
# Each fault is applied to a copy of the RTL, and its run must fail on an
# ACK/NAK legality check. The copy drops the RTL's own assertions, which would
# otherwise stop the run before the bench sees the fault.
BENCH_FAULTS      := tests/cases/bench_nak_faults.txt
BENCH_NAK_MESSAGE := \(NAK of [0-9]* \(names no missing flit\|sent again with no NAK of received\)\|ACK of [0-9]* sent again with no duplicate\)

bench-nak-faults:
	@mkdir -p $(BENCH_BUILD)/inject
	@for name in $$(awk '!/^#/ && NF {print $$1}' $(BENCH_FAULTS)); do \
	  dir=$(BENCH_BUILD)/inject/$$name; \
	  run=$$(python3 tests/unit/reorder/apply_fault.py $(BENCH_FAULTS) $$name $$dir/rtl) || exit 1; \
	  sed -i '/^ *assert (/d' $$dir/rtl/*.v; \
	  files=$$(echo $(BENCH_RTL) | sed "s|rtl/|$$dir/rtl/|g"); \
	  if $(MAKE) --no-print-directory bench-$$run BENCH_BUILD=$$dir BENCH_RTL="$$files" \
	       > $$dir/make.log 2>&1; then \
	    echo "FAIL fault $$name: the $$run run passed"; exit 1; \
	  fi; \
	  grep -m 1 "$(BENCH_NAK_MESSAGE)" $$dir/logs/bench-$$run.log > $$dir/caught.txt || \
	    { echo "FAIL fault $$name: the $$run run failed on no ACK/NAK legality check"; \
	      tail -n 5 $$dir/make.log; exit 1; }; \
	  echo "PASS fault $$name caught by the $$run run: $$(cat $$dir/caught.txt)"; \
	done

# ---------------------------------------------------------------- poppy
sim: $(addprefix sim-,$(BENCH_RUNS))

sim-%: $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_BUILD)/poppy $(BENCH_BUILD)/logs
	@printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/poppy/files.f
	poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -v $(BENCH_CELLS) \
	  -f $(BENCH_BUILD)/poppy/files.f --top frx_tb $(call bench_args,$*) \
	  > $(BENCH_BUILD)/logs/sim-$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_BUILD)/logs/sim-$*.log,sim-$*)

# ---------------------------------------------------------------- model and cases
test-model:
	python3 -m unittest discover -s model -t model -p 'test_*.py' -v

cases:
	python3 scripts/gen_cases.py $(CASE_NAMES)

check-cases:
	@rm -rf $(BENCH_BUILD)/cases
	python3 scripts/gen_cases.py --out $(BENCH_BUILD)/cases $(CASE_NAMES)
	@for run in $(CASE_NAMES); do diff -r -q $(BENCH_BUILD)/cases/$$run tests/cases/$$run || exit 1; done
	@echo "tests/cases matches scripts/gen_cases.py"
