# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4
MODEL_CC := cc -O2 -mcx16
MODEL_SECONDS := 300

MODEL_PASS := credit queue_pipeline
MODEL_FAULTS := credit_full_grant credit_pause_rule queue_room_late queue_walk_no_pause queue_join_no_write

.PHONY: model model-checks $(addprefix model-,$(MODEL_PASS) $(MODEL_FAULTS))

# The checks use four threads each, so they run one after another.
model:
	$(MAKE) -j1 -f model/model.mk model-checks

model-checks: $(addprefix model-,$(MODEL_PASS) $(MODEL_FAULTS))

$(MODEL_BUILD):
	mkdir -p $@

# MODEL SOURCES
$(MODEL_BUILD)/credit.m: model/credit.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/queue_pipeline.m: model/queue_pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/credit_full_grant.m: model/credit.m | $(MODEL_BUILD)
	sed 's/^\(  FULL_GRANT_ON_ENABLE:\) false;/\1 true;/' $< > $@
	grep -q '^  FULL_GRANT_ON_ENABLE: true;' $@

$(MODEL_BUILD)/credit_pause_rule.m: model/credit.m | $(MODEL_BUILD)
	sed 's/^\(  PAUSE_ON_ZERO_CREDIT:\) false;/\1 true;/' $< > $@
	grep -q '^  PAUSE_ON_ZERO_CREDIT: true;' $@

# Ten cells, no reads and a room flag that leaves out the commands entering the
# input slots, so that the FIFO overflows while a CHAIN_APPEND holds the head.
$(MODEL_BUILD)/queue_room_late.m: model/queue_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\(  CELLS:\) 3;/\1 10;/' \
	    -e 's/^\(  FILL_ONLY:\) false;/\1 true;/' \
	    -e 's/^\(  ROOM_WITHOUT_SLOTS:\) false;/\1 true;/' $< > $@
	test $$(grep -c -e '^  CELLS: 10;' -e '^  FILL_ONLY: true;' -e '^  ROOM_WITHOUT_SLOTS: true;' $@) -eq 3

$(MODEL_BUILD)/queue_walk_no_pause.m: model/queue_pipeline.m | $(MODEL_BUILD)
	sed 's/^\(  SINGLE_WITHOUT_PAUSE:\) false;/\1 true;/' $< > $@
	grep -q '^  SINGLE_WITHOUT_PAUSE: true;' $@

$(MODEL_BUILD)/queue_join_no_write.m: model/queue_pipeline.m | $(MODEL_BUILD)
	sed 's/^\(  JOIN_WITHOUT_WRITE:\) false;/\1 true;/' $< > $@
	grep -q '^  JOIN_WITHOUT_WRITE: true;' $@

# VERIFIERS
$(MODEL_BUILD)/queue_pipeline.c: MODEL_OPTIONS := --pack-state off
$(MODEL_BUILD)/queue_room_late.c: MODEL_OPTIONS := --pack-state off --deadlock-detection off

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) $(MODEL_OPTIONS) $< -o $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# CHECKS THAT MUST PASS
$(addprefix model-,$(MODEL_PASS)): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*"
	@status=0; timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -e 'cover' -e 'states,' -e 'error' $(MODEL_BUILD)/$*.log | grep -v 'error trace'; \
	if [ $$status -eq 124 ]; then echo "model $* did not finish in $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $* passed"

# FAULT RUNS
# Each puts back a rule that the specification replaced and must report its error.
model-credit_full_grant: MODEL_EXPECT := invariant "buffer never over-committed" failed
model-credit_pause_rule: MODEL_EXPECT := liveness property "every packet closes" violated
model-queue_room_late: MODEL_EXPECT := command FIFO overflows
model-queue_walk_no_pause: MODEL_EXPECT := free slot 1 drops a walked cell
model-queue_join_no_write: MODEL_EXPECT := walk runs through written link entries

$(addprefix model-,$(MODEL_FAULTS)): model-%: $(MODEL_BUILD)/%.bin
	@echo "model fault $*"
	@status=0; timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q -F '$(MODEL_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	  echo 'model fault $* found as expected: $(MODEL_EXPECT)'; \
	else \
	  echo "model fault $* not found (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi
