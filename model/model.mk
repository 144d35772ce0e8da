# ============================================================================
# model.mk   Interlock model checks
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each proof must end with no error. Each hazard run switches one rule off,
# or tightens the wait bound by one, and must end with its own error.
model_proofs := messages pipeline_lanes4 pipeline_lanes5

model_hazards := \
  messages_no_pending \
  messages_live_valid \
  messages_stale_limit \
  pipeline_no_pending \
  pipeline_lanes4_wait1 \
  pipeline_lanes5_wait2

# The checker runs on several threads, so a hazard with more than one error
# may show any of them first.
expect_messages_no_pending   := pending sweep has not read|hop end while
expect_messages_live_valid   := sweep read a value outside its window
expect_messages_stale_limit  := pending sweep has not read|hop end while|at most one sweep pending
expect_pipeline_no_pending   := hop end while a sweep is pending|word of a pending sweep
expect_pipeline_lanes4_wait1 := invariant "write-queue wait bound" failed
expect_pipeline_lanes5_wait2 := invariant "write-queue wait bound" failed

.PHONY: model
model: $(model_proofs:%=$(MODEL_BUILD)/%.pass) $(model_hazards:%=$(MODEL_BUILD)/%.found)

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/messages.m: model/interlock_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/messages_no_pending.m: model/interlock_messages.m
	mkdir -p $(@D)
	sed 's/^  PENDING_OWNS_WINDOW : true;/  PENDING_OWNS_WINDOW : false;/' $< > $@

$(MODEL_BUILD)/messages_live_valid.m: model/interlock_messages.m
	mkdir -p $(@D)
	sed 's/^  CAPTURE_VALID_BITS  : true;/  CAPTURE_VALID_BITS  : false;/' $< > $@

$(MODEL_BUILD)/messages_stale_limit.m: model/interlock_messages.m
	mkdir -p $(@D)
	sed 's/^  LIMIT_TAGGED        : true;/  LIMIT_TAGGED        : false;/' $< > $@

$(MODEL_BUILD)/pipeline_lanes4.m: model/interlock_pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_lanes5.m: model/interlock_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  LANES        : 4;/  LANES        : 5;/' \
	    -e 's/^  WAIT_BOUND   : 2;/  WAIT_BOUND   : 3;/' $< > $@

$(MODEL_BUILD)/pipeline_no_pending.m: model/interlock_pipeline.m
	mkdir -p $(@D)
	sed 's/^  PENDING_HOLDS_INGEST : true;/  PENDING_HOLDS_INGEST : false;/' $< > $@

$(MODEL_BUILD)/pipeline_lanes4_wait1.m: model/interlock_pipeline.m
	mkdir -p $(@D)
	sed 's/^  WAIT_BOUND   : 2;/  WAIT_BOUND   : 1;/' $< > $@

$(MODEL_BUILD)/pipeline_lanes5_wait2.m: model/interlock_pipeline.m
	mkdir -p $(@D)
	sed 's/^  LANES        : 4;/  LANES        : 5;/' $< > $@

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A timeout or crash fails both kinds of run.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.exe
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/%.found: $(MODEL_BUILD)/%.exe
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | grep -E '$(expect_$*)'
	touch $@
