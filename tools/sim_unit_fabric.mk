# ----------------------------------------------------------------------------
# sim_unit_fabric.mk : unit tests of the parser, header queue and fab_out
# ----------------------------------------------------------------------------
# Run from the repository root, alone or included by the top Makefile:
#   make -f tools/sim_unit_fabric.mk unit-fabric

# Included ahead of the top Makefile's own rules, so the default goal is
# handed back at the end.
fabric_goal := $(.DEFAULT_GOAL)

FABRIC_BUILD         ?= build/rtl_c/unit
FABRIC_THREADS       ?= 4

FABRIC_PARSER_FILES  = tests/unit/tlp_parser/tlp_parser_tb.sv rtl/tlp_parser.v rtl/tlp_parser_pack.v \
                       rtl/tlp_parser_rotate.v rtl/clock_gate.v tests/unit/tlp_parser/icg_model.v
FABRIC_QUEUE_FILES   = tests/unit/hdr_queue/hdr_queue_tb.sv rtl/hdr_queue.v rtl/regfile_128x64.v rtl/clock_gate.v tests/unit/tlp_parser/icg_model.v \
                       tb/models/fakeregfile_128x64.v
FABRIC_OUT_FILES     = tests/unit/fab_out/fab_out_tb.sv rtl/fab_out.v
FABRIC_CHAIN_FILES   = tests/unit/fab_out/fabric_chain_tb.sv rtl/tlp_parser.v rtl/tlp_parser_pack.v \
                       rtl/tlp_parser_rotate.v rtl/clock_gate.v tests/unit/tlp_parser/icg_model.v \
                       rtl/hdr_queue.v rtl/regfile_128x64.v tb/models/fakeregfile_128x64.v rtl/fab_out.v

# Runs as name:plusargs, a comma standing for a space.
FABRIC_PARSER_RUNS   = flow:+test=flow stall1:+test=stall,+seed=1 stall2:+test=stall,+seed=2 \
                       stall3:+test=stall,+seed=3 rate:+test=rate
FABRIC_CHAIN_RUNS    = flow:+test=flow stall:+test=stall

FABRIC_SIM           = poppy sim --threads 1 --build-threads $(FABRIC_THREADS)
FABRIC_VERILATE      = verilator --binary --timing -Wno-fatal --build-jobs $(FABRIC_THREADS)

# A run passes on exit status 0 with UNIT PASS as its verdict line.
fabric_verdict = status=$$?; tail -n 2 $(1); test $$status -eq 0 && grep -q '^UNIT PASS' $(1)

# A run with +inject corrupts one expected value and must fail.
fabric_refused = status=$$?; test $$status -ne 0 && grep '^UNIT FAIL' $(1)

.PHONY: unit-fabric unit-fabric-sim unit-fabric-verilate unit-fabric-inject unit-fabric-cases
.PHONY: sim-unit-tlp_parser sim-unit-hdr_queue sim-unit-fab_out sim-unit-fabric_chain

unit-fabric: unit-fabric-cases unit-fabric-sim unit-fabric-verilate unit-fabric-inject

unit-fabric-sim: sim-unit-tlp_parser sim-unit-hdr_queue sim-unit-fab_out sim-unit-fabric_chain

# ---------------------------------------------------------------- simulator
sim-unit-tlp_parser:
	@mkdir -p $(FABRIC_BUILD)
	@for run in $(FABRIC_PARSER_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  log=$(FABRIC_BUILD)/tlp_parser_$$name.log; \
	  echo "tlp_parser $$args"; \
	  $(FABRIC_SIM) $(FABRIC_PARSER_FILES) --top tlp_parser_tb $$args > $$log 2>&1; \
	  ($(call fabric_verdict,$$log)) || exit 1; \
	done

sim-unit-hdr_queue:
	@mkdir -p $(FABRIC_BUILD)
	@$(FABRIC_SIM) $(FABRIC_QUEUE_FILES) --top hdr_queue_tb > $(FABRIC_BUILD)/hdr_queue.log 2>&1; \
	  $(call fabric_verdict,$(FABRIC_BUILD)/hdr_queue.log)

sim-unit-fab_out:
	@mkdir -p $(FABRIC_BUILD)
	@$(FABRIC_SIM) $(FABRIC_OUT_FILES) --top fab_out_tb > $(FABRIC_BUILD)/fab_out.log 2>&1; \
	  $(call fabric_verdict,$(FABRIC_BUILD)/fab_out.log)

sim-unit-fabric_chain:
	@mkdir -p $(FABRIC_BUILD)
	@for run in $(FABRIC_CHAIN_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  log=$(FABRIC_BUILD)/fabric_chain_$$name.log; \
	  echo "fabric_chain $$args"; \
	  $(FABRIC_SIM) $(FABRIC_CHAIN_FILES) --top fabric_chain_tb $$args > $$log 2>&1; \
	  ($(call fabric_verdict,$$log)) || exit 1; \
	done

# ---------------------------------------------------------------- Verilator
unit-fabric-verilate:
	@mkdir -p $(FABRIC_BUILD)
	$(FABRIC_VERILATE) -Mdir $(FABRIC_BUILD)/vl_tlp_parser --top-module tlp_parser_tb $(FABRIC_PARSER_FILES) \
	  > $(FABRIC_BUILD)/vl_tlp_parser_build.log 2>&1
	$(FABRIC_VERILATE) -Mdir $(FABRIC_BUILD)/vl_hdr_queue --top-module hdr_queue_tb $(FABRIC_QUEUE_FILES) \
	  > $(FABRIC_BUILD)/vl_hdr_queue_build.log 2>&1
	$(FABRIC_VERILATE) -Mdir $(FABRIC_BUILD)/vl_fab_out --top-module fab_out_tb $(FABRIC_OUT_FILES) \
	  > $(FABRIC_BUILD)/vl_fab_out_build.log 2>&1
	$(FABRIC_VERILATE) -Mdir $(FABRIC_BUILD)/vl_fabric_chain --top-module fabric_chain_tb $(FABRIC_CHAIN_FILES) \
	  > $(FABRIC_BUILD)/vl_fabric_chain_build.log 2>&1
	@for run in $(FABRIC_PARSER_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  log=$(FABRIC_BUILD)/vl_tlp_parser_$$name.log; \
	  echo "tlp_parser $$args"; \
	  $(FABRIC_BUILD)/vl_tlp_parser/Vtlp_parser_tb $$args > $$log 2>&1; \
	  ($(call fabric_verdict,$$log)) || exit 1; \
	done
	@$(FABRIC_BUILD)/vl_hdr_queue/Vhdr_queue_tb > $(FABRIC_BUILD)/vl_hdr_queue.log 2>&1; \
	  $(call fabric_verdict,$(FABRIC_BUILD)/vl_hdr_queue.log)
	@$(FABRIC_BUILD)/vl_fab_out/Vfab_out_tb > $(FABRIC_BUILD)/vl_fab_out.log 2>&1; \
	  $(call fabric_verdict,$(FABRIC_BUILD)/vl_fab_out.log)
	@for run in $(FABRIC_CHAIN_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  log=$(FABRIC_BUILD)/vl_fabric_chain_$$name.log; \
	  echo "fabric_chain $$args"; \
	  $(FABRIC_BUILD)/vl_fabric_chain/Vfabric_chain_tb $$args > $$log 2>&1; \
	  ($(call fabric_verdict,$$log)) || exit 1; \
	done

# ---------------------------------------------------------------- own checks fail on bad input
unit-fabric-inject:
	@mkdir -p $(FABRIC_BUILD)
	@$(FABRIC_SIM) $(FABRIC_PARSER_FILES) --top tlp_parser_tb +test=flow +inject > $(FABRIC_BUILD)/inject_tlp_parser.log 2>&1; \
	  $(call fabric_refused,$(FABRIC_BUILD)/inject_tlp_parser.log)
	@$(FABRIC_SIM) $(FABRIC_QUEUE_FILES) --top hdr_queue_tb +inject > $(FABRIC_BUILD)/inject_hdr_queue.log 2>&1; \
	  $(call fabric_refused,$(FABRIC_BUILD)/inject_hdr_queue.log)
	@$(FABRIC_SIM) $(FABRIC_OUT_FILES) --top fab_out_tb +inject > $(FABRIC_BUILD)/inject_fab_out.log 2>&1; \
	  $(call fabric_refused,$(FABRIC_BUILD)/inject_fab_out.log)
	@$(FABRIC_SIM) $(FABRIC_CHAIN_FILES) --top fabric_chain_tb +test=stall +inject > $(FABRIC_BUILD)/inject_fabric_chain.log 2>&1; \
	  $(call fabric_refused,$(FABRIC_BUILD)/inject_fabric_chain.log)

# ---------------------------------------------------------------- committed cases match their generator
unit-fabric-cases:
	@mkdir -p $(FABRIC_BUILD)/cases
	python3 tests/unit/tlp_parser/tlp_cases.py --out $(FABRIC_BUILD)/cases > $(FABRIC_BUILD)/cases.log
	@for file in $(FABRIC_BUILD)/cases/*.hex; do \
	  cmp $$file tests/cases/$$(basename $$file) || exit 1; \
	done

.DEFAULT_GOAL := $(fabric_goal)
