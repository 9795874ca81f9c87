# Protocol models (rumur, from the Debian package: apt-get install rumur)

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads 3 --deadlock-detection stuck --pack-state off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model
model: $(MODEL_BUILD)/bdec_messages.pass $(MODEL_BUILD)/bdec_pipeline.pass \
       $(MODEL_BUILD)/bdec_messages-late-response.fail \
       $(MODEL_BUILD)/bdec_messages-no-discard.fail \
       $(MODEL_BUILD)/bdec_pipeline-full-write-direct.fail \
       $(MODEL_BUILD)/bdec_pipeline-busy-buffer-only.fail \
       $(MODEL_BUILD)/bdec_pipeline-full-flag-late.fail \
       $(MODEL_BUILD)/bdec_pipeline-prior-release-unseen.fail \
       $(MODEL_BUILD)/bdec_pipeline-no-inherit.fail \
       $(MODEL_BUILD)/bdec_pipeline-inherited-not-cleared.fail \
       $(MODEL_BUILD)/bdec_pipeline-slots-out-of-order.fail \
       $(MODEL_BUILD)/bdec_pipeline-read-ahead-late.fail \
       $(MODEL_BUILD)/bdec_pipeline-released-write-unseen.fail

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Each variant drops one rule, and its checker must stop on the named assertion
$(MODEL_BUILD)/bdec_messages-late-response.m: model/bdec_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  AGE_LIMIT: .*;/  AGE_LIMIT: GENERATIONS + 1;/' $< > $@
$(MODEL_BUILD)/bdec_messages-late-response.fail: \
  MODEL_EXPECT := stale or repeated response completed another request

$(MODEL_BUILD)/bdec_messages-no-discard.m: model/bdec_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  DISCARD_ON_ENABLE: true;/  DISCARD_ON_ENABLE: false;/' $< > $@
$(MODEL_BUILD)/bdec_messages-no-discard.fail: \
  MODEL_EXPECT := stale or repeated response completed another request

$(MODEL_BUILD)/bdec_pipeline-full-write-direct.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FULL_WRITE_THROUGH_BUFFER: true;/  FULL_WRITE_THROUGH_BUFFER: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-full-write-direct.fail: \
  MODEL_EXPECT := read missed the latest write to a half

$(MODEL_BUILD)/bdec_pipeline-busy-buffer-only.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  BUSY_SEES_MERGE: true;/  BUSY_SEES_MERGE: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-busy-buffer-only.fail: \
  MODEL_EXPECT := write-back buffer overwritten while dirty

$(MODEL_BUILD)/bdec_pipeline-full-flag-late.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FULL_FLAG_FROM_NEXT: true;/  FULL_FLAG_FROM_NEXT: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-full-flag-late.fail: \
  MODEL_EXPECT := allocation with no free entry

$(MODEL_BUILD)/bdec_pipeline-prior-release-unseen.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  PRIOR_RELEASE_SEEN: true;/  PRIOR_RELEASE_SEEN: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-prior-release-unseen.fail: \
  MODEL_EXPECT := no progress with the inputs quiet

$(MODEL_BUILD)/bdec_pipeline-no-inherit.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  INHERIT_BLOCKED: true;/  INHERIT_BLOCKED: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-no-inherit.fail: \
  MODEL_EXPECT := shadow access passed a pending trapped write

$(MODEL_BUILD)/bdec_pipeline-inherited-not-cleared.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  CLEAR_INHERITED: true;/  CLEAR_INHERITED: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-inherited-not-cleared.fail: \
  MODEL_EXPECT := no progress with the inputs quiet

$(MODEL_BUILD)/bdec_pipeline-slots-out-of-order.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SLOTS_IN_ORDER: true;/  SLOTS_IN_ORDER: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-slots-out-of-order.fail: \
  MODEL_EXPECT := request of a function took effect out of order

$(MODEL_BUILD)/bdec_pipeline-read-ahead-late.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  READ_AHEAD_FIRST: true;/  READ_AHEAD_FIRST: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-read-ahead-late.fail: \
  MODEL_EXPECT := two reads on the register-file port in a cycle

$(MODEL_BUILD)/bdec_pipeline-released-write-unseen.m: model/bdec_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  RELEASED_WRITE_PENDING: true;/  RELEASED_WRITE_PENDING: false;/' $< > $@
$(MODEL_BUILD)/bdec_pipeline-released-write-unseen.fail: \
  MODEL_EXPECT := shadow access passed a pending trapped write

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# The checkers run one at a time because each one takes three threads
$(MODEL_BUILD)/bdec_pipeline.pass: | $(MODEL_BUILD)/bdec_messages.pass
$(MODEL_BUILD)/bdec_messages-late-response.fail: | $(MODEL_BUILD)/bdec_pipeline.pass
$(MODEL_BUILD)/bdec_messages-no-discard.fail: | $(MODEL_BUILD)/bdec_messages-late-response.fail
$(MODEL_BUILD)/bdec_pipeline-full-write-direct.fail: | $(MODEL_BUILD)/bdec_messages-no-discard.fail
$(MODEL_BUILD)/bdec_pipeline-busy-buffer-only.fail: | $(MODEL_BUILD)/bdec_pipeline-full-write-direct.fail
$(MODEL_BUILD)/bdec_pipeline-full-flag-late.fail: | $(MODEL_BUILD)/bdec_pipeline-busy-buffer-only.fail
$(MODEL_BUILD)/bdec_pipeline-prior-release-unseen.fail: | $(MODEL_BUILD)/bdec_pipeline-full-flag-late.fail
$(MODEL_BUILD)/bdec_pipeline-no-inherit.fail: | $(MODEL_BUILD)/bdec_pipeline-prior-release-unseen.fail
$(MODEL_BUILD)/bdec_pipeline-inherited-not-cleared.fail: | $(MODEL_BUILD)/bdec_pipeline-no-inherit.fail
$(MODEL_BUILD)/bdec_pipeline-slots-out-of-order.fail: | $(MODEL_BUILD)/bdec_pipeline-inherited-not-cleared.fail
$(MODEL_BUILD)/bdec_pipeline-read-ahead-late.fail: | $(MODEL_BUILD)/bdec_pipeline-slots-out-of-order.fail
$(MODEL_BUILD)/bdec_pipeline-released-write-unseen.fail: | $(MODEL_BUILD)/bdec_pipeline-read-ahead-late.fail

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.checker
	rm -f $@
	if timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: passed, but must stop on: $(MODEL_EXPECT)"; exit 1; fi
	grep -q "Assertion failed: .*$(MODEL_EXPECT)" $(MODEL_BUILD)/$*.log || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: did not stop on: $(MODEL_EXPECT)"; exit 1; }
	grep -E "Assertion failed|states, .* rules fired" $(MODEL_BUILD)/$*.log
	touch $@
