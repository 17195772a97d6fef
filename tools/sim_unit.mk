# ----------------------------------------------------------------------------
# sim_unit.mk : unit tests of the receive, FIFO and APB units
# ----------------------------------------------------------------------------
# Each test runs in poppy and is then built and run by Verilator. A run
# passes only when the simulator exits with 0 and prints its pass line.

UNIT_BUILD ?= build/unit
UNIT_SEED  ?= 1
UNIT_JOBS  ?= 4
PYTHON     ?= python3

UNIT_POPPY     = poppy sim --timescale 1ps/1ps --threads 1 --build-threads $(UNIT_JOBS) --seed $(UNIT_SEED)
UNIT_VERILATOR = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                 --build-jobs $(UNIT_JOBS)

UNIT_NAMES = rx_in rx_crc cdc_fifo apb_regs clocking

# ---------------------------------------------------------------- sources
UNIT_FILES_rx_in    = tests/unit/rx_in/tb_rx_in.sv rtl/rx_in.v
UNIT_FILES_rx_crc   = tests/unit/rx_crc/tb_rx_crc.sv rtl/rx_in.v rtl/rx_crc.v rtl/rx_crc_matrix.v
UNIT_FILES_cdc_fifo = tests/unit/cdc_fifo/tb_cdc_fifo.sv rtl/cdc_fifo.v tests/unit/sync_2ff_random.v
UNIT_FILES_apb_regs = tests/unit/apb_regs/tb_apb_regs.sv rtl/apb_regs.v tests/unit/sync_2ff_random.v
UNIT_FILES_clocking = tests/unit/clocking/tb_clocking.sv rtl/clock_reset.v rtl/reset_sync.v

# Parameter sets: the FIFO runs at every depth the specification allows.
UNIT_PARAMS_rx_in    = none
UNIT_PARAMS_rx_crc   = none
UNIT_PARAMS_cdc_fifo = DEPTH=4 DEPTH=5 DEPTH=6 DEPTH=7 DEPTH=8
UNIT_PARAMS_apb_regs = none
UNIT_PARAMS_clocking = none

# ---------------------------------------------------------------- targets
.PHONY: unit unit-generated $(addprefix unit-,$(UNIT_NAMES))

unit: unit-generated $(addprefix unit-,$(UNIT_NAMES))

define unit_rule
unit-$(1):
	@mkdir -p $(UNIT_BUILD)/$(1)
	@for params in $(UNIT_PARAMS_$(1)); do \
	  log=$(UNIT_BUILD)/$(1)/poppy_$$$$params.log; \
	  set -- ; [ $$$$params = none ] || set -- -G $$$$params; \
	  $(UNIT_POPPY) $(UNIT_FILES_$(1)) --top tb_$(1) "$$$$@" > $$$$log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || ! grep -q "$(1) unit test passed" $$$$log; then \
	    tail -n 20 $$$$log; echo "unit-$(1) $$$$params: FAIL (poppy)"; exit 1; \
	  fi; \
	  grep "^$(1)" $$$$log; \
	done
	@$(UNIT_VERILATOR) --top-module tb_$(1) $(UNIT_FILES_$(1)) -Mdir $(UNIT_BUILD)/$(1)/verilator -o Vtb \
	  > $(UNIT_BUILD)/$(1)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(UNIT_BUILD)/$(1)/verilator_build.log; echo "unit-$(1): FAIL (Verilator build)"; exit 1; }
	@$(UNIT_BUILD)/$(1)/verilator/Vtb +verilator+seed+$(UNIT_SEED) > $(UNIT_BUILD)/$(1)/verilator_run.log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || ! grep -q "$(1) unit test passed" $(UNIT_BUILD)/$(1)/verilator_run.log; then \
	    tail -n 20 $(UNIT_BUILD)/$(1)/verilator_run.log; echo "unit-$(1): FAIL (Verilator run)"; exit 1; \
	  fi
	@echo "unit-$(1): PASS"
endef

$(foreach name,$(UNIT_NAMES),$(eval $(call unit_rule,$(name))))

# The generated CRC matrices and the CRC cases match their generators.
unit-generated:
	@mkdir -p $(UNIT_BUILD)/generated
	@$(PYTHON) scripts/crc64_matrix.py -o $(UNIT_BUILD)/generated/rx_crc_matrix.v
	@$(PYTHON) tests/unit/rx_crc/crc_cases.py -o $(UNIT_BUILD)/generated/rx_crc_flits.hex
	@diff -q rtl/rx_crc_matrix.v $(UNIT_BUILD)/generated/rx_crc_matrix.v
	@diff -q tests/cases/rx_crc_flits.hex $(UNIT_BUILD)/generated/rx_crc_flits.hex
	@echo "unit-generated: PASS"
