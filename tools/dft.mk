# ----------------------------------------------------------------------------
# dft.mk : scan shift and reset X check simulations
# ----------------------------------------------------------------------------

DFT_BUILD   ?= build/dft
DFT_THREADS ?= 4
DFT_TIMEOUT ?= 300
DFT_NETLIST ?= $(FLOW_DIR)/10_place.v
DFT_CHAINS  ?= $(FLOW_DIR)/reports/8_scan_chains.txt
DFT_CELLS   := $(DFT_BUILD)/cells.v
DFT_MACROS  := tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
DFT_BEATS   ?= tests/cases/workload/beats.hex
DFT_DESIGN  ?= design.json
DFT_FLITS   := 208
DFT_FAULTS  := tests/cases/dft_faults.py

# Four states, no specify blocks, every run cut off after DFT_TIMEOUT seconds
DFT_SIM = timeout $(DFT_TIMEOUT) poppy sim --timescale 1ns/1ps -nospecify \
          --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad dft-netlist

# ---------------------------------------------------------------- cell models
$(DFT_CELLS): scripts/sim_cells.py
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py --clock-to-q 0.1 $@

dft-netlist:
	@test -f $(DFT_NETLIST) || { echo "FAIL no netlist $(DFT_NETLIST): run make place"; exit 1; }
	@test -f $(DFT_CHAINS) || { echo "FAIL no chain order $(DFT_CHAINS): run make place"; exit 1; }

# ---------------------------------------------------------------- scan shift
# scan_shift NETLIST FOLDER: trace, shift and verdict; the verdict is last
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	python3 scripts/scan_shift_sim.py prepare --netlist $(1) --chains $(DFT_CHAINS) \
	  --cells $(DFT_CELLS) $(addprefix --cells ,$(DFT_MACROS)) --out $(2) > $(2)/prepare.log 2>&1 \
	  || { cat $(2)/prepare.log; exit 1; }
	@cat $(2)/prepare.log
	$(DFT_SIM) $(DFT_CELLS) $(DFT_MACROS) $(1) tb/scan/scan_tb.sv --top scan_tb -f $(2)/sim.args \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	python3 scripts/scan_shift_sim.py verdict --out $(2) --log $(2)/sim.log \
	  --status $$(cat $(2)/sim.status) | tee $(2)/verdict.log; exit $${PIPESTATUS[0]}
endef

scan-shift: SHELL := /bin/bash
scan-shift: dft-netlist $(DFT_CELLS)
	$(call scan_shift,$(DFT_NETLIST),$(DFT_BUILD)/scan)

# Each faulty copy must fail, and for the reason its case names.
scan-shift-bad: SHELL := /bin/bash
scan-shift-bad: dft-netlist $(DFT_CELLS)
	@mkdir -p $(DFT_BUILD)/bad
	python3 $(DFT_FAULTS) link-skip --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) \
	  --out $(DFT_BUILD)/bad/link-skip.v
	python3 $(DFT_FAULTS) enable-low --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) \
	  --out $(DFT_BUILD)/bad/enable-low.v
	python3 $(DFT_FAULTS) plain-flop --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) \
	  --out $(DFT_BUILD)/bad/plain-flop.v
	@if $(MAKE) --no-print-directory scan-shift DFT_NETLIST=$(DFT_BUILD)/bad/link-skip.v \
	    DFT_BUILD=$(DFT_BUILD)/bad/link-skip-run DFT_CELLS=$(DFT_CELLS) > $(DFT_BUILD)/bad/link-skip.log 2>&1; then \
	  echo "FAIL link-skip passed the scan shift check"; exit 1; fi
	@grep -q '^FAIL chain 3 position' $(DFT_BUILD)/bad/link-skip.log \
	  && grep -q '^FAIL chain 3: [0-9]* of [0-9]* bits wrong' $(DFT_BUILD)/bad/link-skip.log \
	  || { echo "FAIL link-skip failed for another reason, see $(DFT_BUILD)/bad/link-skip.log"; exit 1; }
	@grep '^FAIL' $(DFT_BUILD)/bad/link-skip.log
	@if $(MAKE) --no-print-directory scan-shift DFT_NETLIST=$(DFT_BUILD)/bad/enable-low.v \
	    DFT_BUILD=$(DFT_BUILD)/bad/enable-low-run DFT_CELLS=$(DFT_CELLS) > $(DFT_BUILD)/bad/enable-low.log 2>&1; then \
	  echo "FAIL enable-low passed the scan shift check"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(DFT_BUILD)/bad/enable-low.log)" = 1 \
	  && grep -q '^FAIL chain 5: [0-9]* of [0-9]* bits wrong' $(DFT_BUILD)/bad/enable-low.log \
	  || { echo "FAIL enable-low failed for another reason, see $(DFT_BUILD)/bad/enable-low.log"; exit 1; }
	@grep '^FAIL' $(DFT_BUILD)/bad/enable-low.log
	@if $(MAKE) --no-print-directory scan-shift DFT_NETLIST=$(DFT_BUILD)/bad/plain-flop.v \
	    DFT_BUILD=$(DFT_BUILD)/bad/plain-flop-run DFT_CELLS=$(DFT_CELLS) > $(DFT_BUILD)/bad/plain-flop.log 2>&1; then \
	  echo "FAIL plain-flop passed the scan shift check"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(DFT_BUILD)/bad/plain-flop.log)" = 1 \
	  && grep -q '^FAIL 1 flops are on no chain: dft_fault_plain_flop$$' $(DFT_BUILD)/bad/plain-flop.log \
	  || { echo "FAIL plain-flop failed for another reason, see $(DFT_BUILD)/bad/plain-flop.log"; exit 1; }
	@grep '^FAIL' $(DFT_BUILD)/bad/plain-flop.log
	@echo "PASS scan-shift-bad: the three faulty netlists failed as expected"

# ---------------------------------------------------------------- reset X check
# reset_xcheck SOURCES FOLDER: one four-state run and its verdict, whose
# status is kept so that both runs are made before the target fails
define reset_xcheck
	@rm -rf $(2) && mkdir -p $(2)
	$(DFT_SIM) $(1) tb/xcheck/xcheck_tb.sv --top xcheck_tb \
	  +beats=$(DFT_BEATS) +flits=$(DFT_FLITS) > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	python3 scripts/reset_xcheck.py verdict --log $(2)/sim.log --status $$(cat $(2)/sim.status) \
	  | tee $(2)/verdict.log; echo $${PIPESTATUS[0]} > $(2)/verdict.status
endef

DFT_RTL_SOURCES     = -v $(DFT_CELLS) $(DFT_MACROS) -f $(DFT_BUILD)/xcheck_files.f
DFT_NETLIST_SOURCES = $(DFT_CELLS) $(DFT_MACROS) $(DFT_NETLIST)

reset-xcheck: SHELL := /bin/bash
reset-xcheck: dft-netlist $(DFT_CELLS)
	@mkdir -p $(DFT_BUILD)
	python3 scripts/reset_xcheck.py rtl-files --design $(DFT_DESIGN) > $(DFT_BUILD)/xcheck_files.f
	$(call reset_xcheck,$(DFT_RTL_SOURCES),$(DFT_BUILD)/xcheck_rtl)
	$(call reset_xcheck,$(DFT_NETLIST_SOURCES),$(DFT_BUILD)/xcheck_netlist)
	@for run in rtl netlist; do \
	  test "$$(cat $(DFT_BUILD)/xcheck_$$run/verdict.status)" = 0 \
	    || { echo "FAIL reset X check on the $$run"; exit 1; }; \
	done
	@echo "PASS reset-xcheck on the RTL and on $(DFT_NETLIST)"

# The RTL copy and the netlist copy must both fail on an unknown header valid.
reset-xcheck-bad: SHELL := /bin/bash
reset-xcheck-bad: dft-netlist $(DFT_CELLS)
	@mkdir -p $(DFT_BUILD)/bad/xcheck_rtl $(DFT_BUILD)/bad/xcheck_netlist
	python3 scripts/reset_xcheck.py bad-rtl --patch tests/cases/xcheck_no_reset.patch \
	  --out $(DFT_BUILD)/bad/rtl_copy
	python3 scripts/reset_xcheck.py rtl-files --root $(DFT_BUILD)/bad/rtl_copy \
	  > $(DFT_BUILD)/bad/xcheck_rtl/files.f
	python3 $(DFT_FAULTS) hold-stuck --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) \
	  --out $(DFT_BUILD)/bad/hold-stuck.v
	@for run in rtl netlist; do \
	  if [ $$run = rtl ]; then \
	    sources="-v $(DFT_CELLS) $(DFT_MACROS) -f $(DFT_BUILD)/bad/xcheck_$$run/files.f"; \
	  else \
	    sources="$(DFT_CELLS) $(DFT_MACROS) $(DFT_BUILD)/bad/hold-stuck.v"; \
	  fi; \
	  folder=$(DFT_BUILD)/bad/xcheck_$$run; \
	  $(DFT_SIM) $$sources tb/xcheck/xcheck_tb.sv --top xcheck_tb \
	    +beats=$(DFT_BEATS) +flits=$(DFT_FLITS) > $$folder/sim.log 2>&1; \
	  status=$$?; \
	  if python3 scripts/reset_xcheck.py verdict --log $$folder/sim.log --status $$status \
	      > $$folder/verdict.log; then \
	    echo "FAIL the faulty $$run passed the reset X check"; exit 1; fi; \
	  grep -q '^FAIL fab_hdr_valid unknown' $$folder/verdict.log \
	    || { echo "FAIL the faulty $$run failed for another reason, see $$folder/verdict.log"; exit 1; }; \
	  echo "faulty $$run:"; grep '^FAIL' $$folder/verdict.log; \
	done
	@sed 's/^XCHECK figure apb_timeouts .*/XCHECK figure apb_timeouts 1/' $(DFT_BUILD)/bad/xcheck_rtl/sim.log \
	  > $(DFT_BUILD)/bad/apb_timeout.log
	@if python3 scripts/reset_xcheck.py verdict --log $(DFT_BUILD)/bad/apb_timeout.log --status 0 \
	    > $(DFT_BUILD)/bad/apb_timeout.verdict; then \
	  echo "FAIL a run with an unanswered APB access passed the reset X check"; exit 1; fi
	@grep '^FAIL 1 APB accesses did not complete' $(DFT_BUILD)/bad/apb_timeout.verdict \
	  || { echo "FAIL the unanswered APB access was not caught"; exit 1; }
	@echo "PASS reset-xcheck-bad: the faulty RTL and netlist and an unanswered APB access failed as expected"
