# ----------------------------------------------------------------------------
# test_power.mk : power and IR drop in scan shift and capture
# ----------------------------------------------------------------------------

POWER_MODES  := shift capture
POWER_JOBS   ?= 4
POWER_COPIES := 18
POWER_DIR    ?= build/signoff
POWER_CONFIG ?= signoff/frx
POWER_VIEWS  := $(FLOW_DIR)/final/frx.def $(FLOW_DIR)/final/frx.gds $(FLOW_DIR)/final/frx.v

# power_figures FOLDER: the figures of both modes from the runs under FOLDER
power_figures = python3 scripts/power_figures.py --copies $(POWER_COPIES) --chains shift=8 \
                $(foreach mode,$(POWER_MODES),$(mode)=$(1)/power_$(mode))

.PHONY: test-power test-power-bad

# ---------------------------------------------------------------- runs
# Each mode has its own sign-off configuration, whose power and ir checks
# run side by side on the final layout.
test-power:
	@for view in $(POWER_VIEWS); do \
	  test -f $$view || { echo "FAIL no $$view: run make views gds"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@for mode in $(POWER_MODES); do \
	  rm -f $(POWER_DIR)/power_$$mode.status; \
	  { /usr/bin/time -f "%e s, %M kB" -o $(POWER_DIR)/power_$$mode.time \
	      signoff run $(POWER_CONFIG)_$$mode.toml -j $(POWER_JOBS) --only power,ir \
	      --out $(POWER_DIR)/power_$$mode > $(POWER_DIR)/power_$$mode.log 2>&1; \
	    echo $$? > $(POWER_DIR)/power_$$mode.status; } & \
	done; \
	wait
	@for mode in $(POWER_MODES); do \
	  echo "$$mode: $$(tail -n 1 $(POWER_DIR)/power_$$mode.log) ($$(tail -n 1 $(POWER_DIR)/power_$$mode.time))"; \
	done
	@$(call power_figures,$(POWER_DIR))

# ---------------------------------------------------------------- planted case
# Copies of the last runs' reports with planted faults must fail every item
# that the case's header names.
test-power-bad:
	@rm -rf $(POWER_DIR)/power_bad
	python3 tests/cases/power_bad.py $(POWER_DIR) $(POWER_DIR)/power_bad
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/power_bad.py); \
	if $(call power_figures,$(POWER_DIR)/power_bad) > $(POWER_DIR)/power_bad.log 2>&1; then \
	  echo "tests/cases/power_bad.py passed scripts/power_figures.py"; exit 1; fi; \
	for name in $$expected; do \
	  grep -q "^FAIL *$$name " $(POWER_DIR)/power_bad.log || \
	    { echo "tests/cases/power_bad.py was not caught by $$name"; exit 1; }; \
	done; \
	grep "^FAIL" $(POWER_DIR)/power_bad.log; \
	echo "tests/cases/power_bad.py failed as expected: $$expected"
