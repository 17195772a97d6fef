# ----------------------------------------------------------------------------
# pnr.mk : place and route command lines
# ----------------------------------------------------------------------------

PNR_THREADS ?= 6
PNR         := laypnr -no_splash -exit -threads $(PNR_THREADS)

# Environment of every layout script
PNR_ENV = RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_DIR)/reports \
          NUM_CORES=$(PNR_THREADS) SDC_FILE="$(FLOW_SDC)" \
          SYNTH_NETLIST_FILES=$(NETLIST)

# run_stage NAME SCRIPT: one layout stage, with its log and wall time in seconds
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(FLOW_DIR)/logs/$(1).time; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

# run_check SCRIPT DATABASE [CASE]: a check script on a saved stage
define run_check
	$(PNR_ENV) CHECK_DB=$(2) CHECK_CASE=$(3) $(PNR) $(1)
endef
