# ----------------------------------------------------------------------------
# synth.mk : synthesis and equivalence recipes
# ----------------------------------------------------------------------------

SYNTH_DIR   ?= build/synth
EQ_DIR      ?= build/eq
SYNTH_TOP   := frx
SYNTH_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# RTL in the order that design.json gives
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(SYNTH_RTL)),)
$(error synth.mk: no RTL files read from design.json)
endif

# Every cell that synthesis or layout can place, at the slow corner
EQ_LIBS := $(foreach vt,R L SL,$(addprefix $(SYNTH_LIB)/asap7sc7p5t_, \
             AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
             OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
             SEQ_$(vt)VT_SS_nldm_220123.lib)) \
           $(SYNTH_LIB)/fakeram_256x128.lib $(SYNTH_LIB)/fakeregfile_128x64.lib

# Netlist of the flow after placement, scan swapped and stitched
EQ_NETLIST ?= $(FLOW_DIR)/10_place.v

.PHONY: synth eqcheck-synth eqcheck eqcheck-fault

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

# Synthesis is redone when the hash of its inputs changes, not their dates.
$(SYNTH_DIR)/inputs.hash: tools/synth.tcl design.json $(SYNTH_RTL) $(wildcard constraints/*.sdc) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DIR)/inputs.hash
	@mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# ---------------------------------------------------------------- equivalence
# eq_job NAME NETLIST TEMPLATE DROPPED_PORTS: proves NETLIST equal to the RTL.
# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real folder with its inputs one level below.
define eq_job
	@set -e; job=$$(realpath -m $(EQ_DIR))/$(1); rm -rf $$job; mkdir -p $$job/in; \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(4)) -o $$job/in/ref.v --findings $$job/in/ref.findings \
	  $(SYNTH_RTL) > $$job/ref.log 2>&1 || { tail -20 $$job/ref.log; exit 1; }; \
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case)\b' $$job/in/ref.findings; then \
	  echo "eq_job $(1): the RTL leaves these values open, where any value of the netlist passes:"; \
	  grep -E '^(x|undriven|full_case|parallel_case)\b' $$job/in/ref.findings | sed -n '1,20p'; \
	  golden_x=dont_care; fi; \
	python3 tools/eqcheck/drop_ports.py $(SYNTH_TOP) $(2) $$job/in/net.v $(4); \
	cp -r $(SYNTH_DIR)/stages $$job/in/stages; \
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|' \
	    -e "s|,\]|]|" $(3) > $$job/job.yaml; \
	cd $$job; status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep "Verdict" eqcheck.log || tail -5 eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eq_job $(1): exit $$status, not proved"; exit 1; fi
endef

# Synthesis netlist against the RTL
eqcheck-synth: $(SYNTH_DIR)/$(SYNTH_TOP).v
	$(call eq_job,synth,$(SYNTH_DIR)/$(SYNTH_TOP).v,tools/eqcheck/synth.yaml,)

# Placed netlist against the RTL; scan outputs are dropped from both sides
# The project's name for the proof of the last layout netlist
equivalence: eqcheck

eqcheck: $(SYNTH_DIR)/$(SYNTH_TOP).v $(EQ_NETLIST)
	$(call eq_job,layout,$(EQ_NETLIST),tools/eqcheck/layout.yaml,scan_out)

# The job must find a netlist with one inverter turned into a buffer unequal,
# and say so: an error or an undecided proof does not count.
eqcheck-fault: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@mkdir -p $(EQ_DIR)
	awk '!done && /^  INVx1_ASAP7_75t_R /{sub(/INVx1_ASAP7_75t_R/, "BUFx2_ASAP7_75t_R"); done=1} {print}' \
	  $(SYNTH_DIR)/$(SYNTH_TOP).v > $(EQ_DIR)/fault.v
	-@$(MAKE) --no-print-directory -f tools/synth.mk eq-fault-job > $(EQ_DIR)/fault.log 2>&1
	@grep -h "Verdict: NOT-EQUIVALENT (exit 1)" $$(realpath -m $(EQ_DIR))/fault/eqcheck.log \
	  || { echo "eqcheck-fault: the planted fault was not found"; exit 1; }

.PHONY: eq-fault-job
eq-fault-job:
	$(call eq_job,fault,$(EQ_DIR)/fault.v,tools/eqcheck/synth.yaml,)
