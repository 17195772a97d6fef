# ----------------------------------------------------------------------------
# model.mk : Murphi model checks of the link protocol and release
# ----------------------------------------------------------------------------

MODEL_MK       := $(lastword $(MAKEFILE_LIST))
MODEL_ROOT     := $(abspath $(dir $(MODEL_MK))/..)
MODEL_SRC      := $(MODEL_ROOT)/model/murphi
MODEL_BUILD    := $(MODEL_ROOT)/build/model
MODEL_THREADS  := 2
MODEL_TIMEOUT  := 300
MODEL_CAPACITY := 1073741824
RUMUR          ?= rumur
MODEL_CC       ?= cc

MODELS := frx_link frx_release

# ============================================================================
# Variants
# ============================================================================

# Each variant is one of the models with an edit. A variant of size must
# pass, and every other variant must fail with the message given. The first
# group are design alternatives whose counterexamples are written up in
# tests/cases/model_cex, and the last group break the design to show that
# each property can fail.

# deletes a cover of the link model that a variant cannot reach
link_cover = -e '/cover "$(1)"$$/,/;$$/d'

# covers of the NAK pointer, which the older NAK rule leaves out
link_pointer_covers := \
  $(call link_cover,second NAK before the first replay) \
  $(call link_cover,NAK pointer passes a held slot) \
  $(call link_cover,NAK ahead of received) \
  $(call link_cover,NAK as the window makes room) \
  $(call link_cover,NAK pointer waits at the end of the window) \
  $(call link_cover,two replays on the link)

link_nak_received_edit := -e 's/^  NAK_POINTER *: 1;/  NAK_POINTER : 0;/' \
  $(link_pointer_covers)

# A window of 1 has no room for a flit ahead of received.
link_window_1_covers := \
  $(call link_cover,second NAK before the first replay) \
  $(call link_cover,NAK pointer passes a held slot) \
  $(call link_cover,NAK ahead of received) \
  $(call link_cover,two replays on the link)

link_dup_present.from := frx_link
link_dup_present.edit := -e 's/^  DUP_ON_PENDING *: 1;/  DUP_ON_PENDING : 0;/'
link_dup_present.fail := slot held by two flits

link_no_repeat.from := frx_link
link_no_repeat.edit := -e 's/^  NAK_REPEAT *: 1;/  NAK_REPEAT : 0;/' \
  -e '/cover "NAK repeated after a lost replay or NAK"/d'
link_no_repeat.fail := liveness property "every flit released and acknowledged" violated

link_no_wait.from := frx_link
link_no_wait.edit := -e 's/^  WAIT_SETTLED *: 1;/  WAIT_SETTLED : 0;/'
link_no_wait.fail := NAK of a flit already held

link_nak_closed.from := frx_link
link_nak_closed.edit := -e 's/^  DROP_CLOSED_GAP *: 1;/  DROP_CLOSED_GAP : 0;/' \
  $(link_nak_received_edit)
link_nak_closed.fail := NAK with no gap open

link_tlp_span.from := frx_link
link_tlp_span.edit := -e 's/^  WHOLE_TLPS *: 1;/  WHOLE_TLPS : 0;/'
link_tlp_span.fail := liveness property "every flit released and acknowledged" violated

link_replay_5.from := frx_link
link_replay_5.edit := -e 's/^  REPLAY_SIZE *: 4;/  REPLAY_SIZE : 5;/' \
  -e '/^cover "far end stalled by a full replay buffer"$$/,/^$$/d'
link_replay_5.fail := NAK of a flit already freed

link_lost_ahead.from := frx_link
link_lost_ahead.edit := -e 's/^  LEAD_RULE *: 1;/  LEAD_RULE : 0;/' \
  $(call link_cover,highest ahead of the window) \
  $(call link_cover,NAK of a flit beyond a full window) \
  $(call link_cover,NAK as the window makes room) \
  $(call link_cover,NAK pointer waits at the end of the window)
link_lost_ahead.fail := liveness property "every flit released and acknowledged" violated

link_walk_window.from := frx_link
link_walk_window.edit := -e 's/^  return held(rx_received) & dist(rx_release, rx_received) < WINDOW;$$/  return held(rx_received);/'
link_walk_window.fail := invariant "pointer order" failed

link_lost_ahead_1.from := frx_link
link_lost_ahead_1.edit := $(link_lost_ahead.edit) $(link_window_1_covers) \
  -e 's/^  WINDOW *: 2;/  WINDOW : 1;/'
link_lost_ahead_1.fail := $(link_lost_ahead.fail)

link_lost_ack.from := frx_link
link_lost_ack.edit := -e 's/^  LOSE_ACKS *: 0;/  LOSE_ACKS : 1;/'
link_lost_ack.fail := liveness property "every flit released and acknowledged" violated

link_bad_skip.from := frx_link
link_bad_skip.edit := -e 's/^       & rx_nak_ptr = rx_received then$$/       then/'
link_bad_skip.fail := invariant "missing flit passed without a NAK" failed

release_no_override.from := frx_release
release_no_override.edit := -e 's/^  OVERRIDE *: 1;/  OVERRIDE : 0;/'
release_no_override.fail := write pool overflow

release_late_override.from := frx_release
release_late_override.edit := -e 's/^  THRESHOLD *: 2;/  THRESHOLD : 3;/'
release_late_override.fail := write pool overflow

release_dup_present.from := frx_release
release_dup_present.edit := -e 's/^  DUP_ON_PENDING *: 1;/  DUP_ON_PENDING : 0;/'
release_dup_present.fail := slot held by two flits

release_late_target.from := frx_release
release_late_target.edit := -e 's/^  TARGET_BYPASS *: 1;/  TARGET_BYPASS : 0;/'
release_late_target.fail := speculative write into a held slot

# link model at the design's ratio of far-end limit to window
link_window_1.from := frx_link
link_window_1.edit := -e 's/^  WINDOW *: 2;/  WINDOW : 1;/' $(link_window_1_covers)

# link model with the older NAK rule, which is slower but must still pass
link_nak_received.from := frx_link
link_nak_received.edit := $(link_nak_received_edit)

# link model: one break for each property
link_overrun.from := frx_link
link_overrun.edit := -e 's/^    & link_count < LINK_DEPTH$$/    \& true/'
link_overrun.fail := link overrun

link_sync_stale.from := frx_link
link_sync_stale.edit := -e 's/^  link_push(BOUNDARY, tx_next - 1);$$/  link_push(BOUNDARY, tx_base - 1);/'
link_sync_stale.fail := sync point behind released flits

link_dup_slot.from := frx_link
link_dup_slot.edit := -e 's/^      dup := rx_pending\[slot\] | rx_present\[slot\];$$/      dup := held(rx_release);/'
link_dup_slot.fail := duplicate test hit another flit

link_ack_ahead.from := frx_link
link_ack_ahead.edit := -e 's/^  reply_push(false, (rx_received + SEQ_MOD - 1) % SEQ_MOD);$$/  reply_push(false, rx_received);/'
link_ack_ahead.fail := ACK of a flit not sent

link_nak_release.from := frx_link
link_nak_release.edit := -e 's/^    nak_push(rx_received, rx_nak_bad);$$/    nak_push((rx_release + SEQ_MOD - 1) % SEQ_MOD, true);/'
link_nak_release.fail := NAK of a flit already freed

link_release_slot.from := frx_link
link_release_slot.edit := -e 's/^  slot := rx_release % WINDOW;$$/  slot := (rx_release + 1) % WINDOW;/'
link_release_slot.fail := released flit has the wrong data

link_sync_release.from := frx_link
link_sync_release.edit := -e 's/^      rx_release := seq_of(f.id + 1);$$/      rx_release := seq_of(f.id);/'
link_sync_release.fail := invariant "checker tracks release" failed

link_keep_present.from := frx_link
link_keep_present.edit := -e '/^  rx_present\[slot\] := false;$$/d'
link_keep_present.fail := invariant "present implies pending" failed

link_slot_shift.from := frx_link
link_slot_shift.edit := -e 's/^  slot := seq % WINDOW;$$/  slot := (seq + 1) % WINDOW;/'
link_slot_shift.fail := invariant "slot holds the flit of its window position" failed

link_keep_data.from := frx_link
link_keep_data.edit := -e '/^  undefine rx_data\[slot\];$$/d'
link_keep_data.fail := invariant "free slot holds nothing" failed

link_received_skip.from := frx_link
link_received_skip.edit := -e 's/^  rx_synced & advancing()$$/  rx_synced \& gap_open() \& dist(rx_release, rx_received) < WINDOW/'
link_received_skip.fail := invariant "received slots are held" failed

link_no_timer.from := frx_link
link_no_timer.edit := -e 's/^  NAK_REPEAT *: 1;/  NAK_REPEAT : 0;/'
link_no_timer.fail := cover "NAK repeated after a lost replay or NAK" not hit

link_nak_window.from := frx_link
link_nak_window.edit := -e '/^rule "NAK pointer sends NAK"$$/,/^==>$$/s/^  & dist(rx_release, rx_nak_ptr) < WINDOW$$/  \& true/'
link_nak_window.fail := NAK of a flit not missing

link_nak_past.from := frx_link
link_nak_past.edit := -e '/^rule "NAK pointer steps over a held slot"$$/,/^==>$$/s/^  & dist(rx_release, rx_nak_ptr) < WINDOW$$/  \& true/'
link_nak_past.fail := invariant "NAK pointer order" failed

link_nak_at_received.from := frx_link
link_nak_at_received.edit := -e 's/^  & !held(rx_nak_ptr)$$/  \& !held(rx_nak_ptr) \& rx_nak_ptr = rx_received/'
link_nak_at_received.fail := cover "second NAK before the first replay" not hit

# release model: one break for each property
release_read_pending.from := frx_release
release_read_pending.edit := -e 's/^    read_wants := present\[read_slot\] & credit;$$/    read_wants := pending[read_slot] \& credit;/'
release_read_pending.fail := read of a beat still in the pool

release_read_order.from := frx_release
release_read_order.edit := -e 's/^        read_beat := read_beat + 1;$$/        read_beat := (read_beat + 2) % BEATS;/'
release_read_order.fail := read returns the wrong beat

release_wrong_slot.from := frx_release
release_wrong_slot.edit := -e 's/^      slot := slot_of(start.target);$$/      slot := slot_of((start.target + 1) % SEQ_MOD);/'
release_wrong_slot.fail := write to a slot not owned

release_received_past.from := frx_release
release_received_past.edit := -e 's/^    if received != (highest + 1) % SEQ_MOD & held(received) then$$/    if held(received) then/'
release_received_past.fail := invariant "pointer order" failed

release_keep_present.from := frx_release
release_keep_present.edit := -e '/^        present\[read_slot\] := false;$$/d'
release_keep_present.fail := invariant "present implies pending" failed

release_no_highest.from := frx_release
release_no_highest.edit := -e '0,/^    raise_highest(seq);$$/s//    release := release;/'
release_no_highest.fail := invariant "pending flits lie between release and highest" failed

release_received_skip.from := frx_release
release_received_skip.edit := -e 's/^    if received != (highest + 1) % SEQ_MOD & held(received) then$$/    if received != (highest + 1) % SEQ_MOD then/'
release_received_skip.fail := invariant "received slots are held" failed

release_present_early.from := frx_release
release_present_early.edit := -e 's/^        if start.beat = BEATS - 1 then$$/        if start.beat = 0 then/'
release_present_early.fail := invariant "no stale presence bit" failed

release_no_retarget.from := frx_release
release_no_retarget.edit := -e '/^        pool\[i\].target := seq;$$/d'
release_no_retarget.fail := invariant "committed beats belong to owned slots" failed

release_stall_3.from := frx_release
release_stall_3.edit := -e 's/^    read_wants := present\[read_slot\] & credit;$$/    read_wants := present[read_slot] \& credit \& release != 3;/'
release_stall_3.fail := liveness property "pipeline drains" violated

release_no_speculation.from := frx_release
release_no_speculation.edit := -e 's/^        if in_window(guess) then$$/        if false then/'
release_no_speculation.fail := cover "speculative write kept" not hit

release_deadlock.from := frx_release
release_deadlock.edit := -e 's/^    & (number = 0 | arrival = PAYLOAD | arrival = NOP)$$/    \& (number = 0 | arrival = PAYLOAD | arrival = NOP) \& release != 3/'
release_deadlock.fail := deadlock

MODEL_VARIANTS := \
  link_dup_present link_no_repeat link_no_wait link_nak_closed link_tlp_span \
  link_replay_5 link_lost_ahead link_lost_ahead_1 link_walk_window \
  link_lost_ack link_bad_skip \
  release_no_override release_late_override release_dup_present \
  release_late_target

MODEL_SIZES := link_window_1 link_nak_received

MODEL_BREAKS := \
  link_overrun link_sync_stale link_dup_slot link_ack_ahead link_nak_release \
  link_release_slot link_sync_release link_keep_present \
  link_slot_shift link_keep_data link_received_skip link_no_timer \
  link_nak_window link_nak_past link_nak_at_received \
  release_read_pending release_read_order release_wrong_slot \
  release_received_past release_keep_present release_no_highest \
  release_received_skip release_present_early release_no_retarget \
  release_stall_3 release_no_speculation release_deadlock

# ============================================================================
# Build and run
# ============================================================================

MODEL_PASS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS) $(MODEL_SIZES)))
MODEL_FAIL := $(addprefix $(MODEL_BUILD)/,$(addsuffix .fail,$(MODEL_VARIANTS) $(MODEL_BREAKS)))

.PHONY: model model-checks

# Every verifier runs on MODEL_THREADS threads, so the runs go one at a time.
model: model-tools
	$(MAKE) --no-print-directory -j1 -f $(MODEL_MK) model-checks

# Debian's package brings the model compiler.
model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

model-checks: $(MODEL_PASS) $(MODEL_FAIL)
	@cat $(addsuffix .summary,$(basename $^))

$(MODEL_BUILD)/%.m: $(MODEL_SRC)/%.m
	mkdir -p $(@D)
	cp $< $@

# variant source
$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_SIZES) $(MODEL_VARIANTS) $(MODEL_BREAKS))): \
  $(MODEL_BUILD)/%.m: $(MODEL_SRC)/frx_link.m $(MODEL_SRC)/frx_release.m \
  $(MODEL_MK)
	mkdir -p $(@D)
	sed $($*.edit) $(MODEL_SRC)/$($*.from).m > $@.tmp
	if cmp -s $@.tmp $(MODEL_SRC)/$($*.from).m; then \
	  echo "variant $* left $($*.from).m unchanged"; rm -f $@.tmp; exit 1; fi
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --set-capacity $(MODEL_CAPACITY) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or crashes is never a pass.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	rc=0; timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || rc=$$?; \
	  echo "exit $$rc" >> $@.tmp
	mv $@.tmp $@

$(MODEL_PASS): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.log
	rm -f $@
	grep -qx 'exit 0' $<
	grep -q 'No error found' $<
	printf '%-24s pass  %s\n' $* \
	  "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $<)" \
	  > $(MODEL_BUILD)/$*.summary
	touch $@

$(MODEL_FAIL): $(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.log
	rm -f $@
	grep -qx 'exit 1' $<
	grep -qF '$($*.fail)' $<
	printf '%-24s fails as expected: %s\n' $* '$($*.fail)' \
	  > $(MODEL_BUILD)/$*.summary
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin \
  $(MODEL_BUILD)/%.log

# ============================================================================
# Pool size sweep
# ============================================================================

# Runs the release model for each pool size, without the override and then
# with it at each threshold, and tabulates which runs overflow.
MODEL_SWEEP_POOLS := 4 5 6 7 8

.PHONY: model-sweep
model-sweep:
	mkdir -p $(MODEL_BUILD)/sweep
	printf '%-6s %-10s %s\n' pool threshold result > $(MODEL_BUILD)/sweep.txt
	for pool in $(MODEL_SWEEP_POOLS); do \
	  for threshold in none $$(seq 1 $$((pool - 1))); do \
	    name=$(MODEL_BUILD)/sweep/p$${pool}_t$${threshold}; \
	    if [ $$threshold = none ]; then \
	      edit="s/^  OVERRIDE *: 1;/  OVERRIDE : 0;/"; \
	    else \
	      edit="s/^  THRESHOLD *: 2;/  THRESHOLD : $$threshold;/"; \
	    fi; \
	    sed -e "s/^  POOL_SIZE *: 5;/  POOL_SIZE : $$pool;/" -e "$$edit" \
	      $(MODEL_SRC)/frx_release.m > $$name.m || exit 1; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) \
	      --deadlock-detection stuck --output $$name.c $$name.m || exit 1; \
	    $(MODEL_CC) -O2 -mcx16 -o $$name.bin $$name.c -lpthread || exit 1; \
	    rc=0; timeout $(MODEL_TIMEOUT) $$name.bin > $$name.log 2>&1 || rc=$$?; \
	    if [ $$rc = 0 ]; then result=pass; \
	    elif [ $$rc = 1 ] && grep -q 'write pool overflow' $$name.log; then \
	      result=overflow; \
	    elif [ $$rc = 1 ] && grep -q 'not hit' $$name.log; then \
	      result="no overflow, $$(grep -m1 -o 'cover .* not hit' $$name.log)"; \
	    else echo "$$name.log: unexpected result"; exit 1; fi; \
	    printf '%-6s %-10s %s\n' $$pool $$threshold "$$result" \
	      >> $(MODEL_BUILD)/sweep.txt; \
	  done; \
	done
	cat $(MODEL_BUILD)/sweep.txt
