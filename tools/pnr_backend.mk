# ----------------------------------------------------------------------------
# pnr_backend.mk : place and route hooks and timing views
# ----------------------------------------------------------------------------

# Commands of the router's own, kept out of the layout scripts
PNR_HOOK_DIR   := tools/pnr_hooks
PNR_ENV        += PNR_HOOKS=$(PNR_HOOK_DIR)

# run_view CORNER: the timing view of one corner, in a session of its own
define run_view
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/final
	@echo "view $(1)"
	@start=$$(date +%s); \
	$(PNR_ENV) VIEW_CORNER=$(1) $(PNR) flow/final.tcl > $(FLOW_DIR)/logs/17_view_$(1).log 2>&1; \
	status=$$?; \
	echo "17_view_$(1) $$(( $$(date +%s) - start ))" > $(FLOW_DIR)/logs/17_view_$(1).time; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/logs/17_view_$(1).log; exit $$status; fi
endef

# Tree builder options of its own: a leaf slew target a little under the
# sign-off limit at the slow corner, so that gated trees need fewer levels.
PNR_ENV += CTS_ARGS="-max_slew 45"
