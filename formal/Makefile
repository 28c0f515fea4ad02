RUMUR = rumur
CC = gcc
THREADS ?= 4
BUILD ?= ../build/formal

# seconds, a verifier that runs longer fails and its model is cut down
LIMIT = 300

RUMUR_FLAGS = --threads $(THREADS) --colour off --deadlock-detection stuttering
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

MODELS = pce_protocol pce_protocol_four_entries pce_pipeline

PROTOCOL_FIXES = FIX_FRONTIER FIX_CLOSE_COUNT FIX_DRAIN_LEAVES_VICTIM FIX_VICTIM_REFILL FIX_ZERO_FILL \
	FIX_ENTRY_WAIT FIX_ABORT FIX_ABORT_SKIP FIX_SWAP_TOKEN FIX_IN_BURST FIX_SEQ_RELOAD
FOUR_ENTRY_FIXES = FIX_AR_ORDER
PIPELINE_FIXES = FIX_FORWARD FIX_RECHECK_HIT FIX_RECHECK_DRAIN FIX_RECHECK_PREVIOUS_HIT \
	FIX_RECHECK_PREVIOUS_DRAIN FIX_RECHECK_PREVIOUS_TAKE

.PHONY: all check mutant tool clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%

all: check

check: $(MODELS:%=$(BUILD)/%.log)

# rumur install, only when it is not on the path
RUMUR_FOUND := $(shell command -v $(RUMUR) 2> /dev/null)
SUDO := $(if $(filter 0,$(shell id -u)),,sudo)

tool:
ifeq ($(RUMUR_FOUND),)
	$(SUDO) apt-get install -y rumur
endif

# every stripe holds an entry, no reset, abort or early ing_last, so that two refills can meet
$(BUILD)/pce_protocol_four_entries.m: pce_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  ENTRIES: 3;/  ENTRIES: 4;/' \
	    -e 's/^  MAX_ABANDON: 1;/  MAX_ABANDON: 0;/' \
	    -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 0;/' \
	    -e 's/^  EARLY_LAST: true;/  EARLY_LAST: false;/' $< > $@
	test $$(grep -c -E '^  (ENTRIES: 4|MAX_ABANDON: 0|MAX_RESETS: 0|EARLY_LAST: false);' $@) -eq 4

$(BUILD)/%.c: %.m | tool
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# the verifier exits non-zero when it finds an error, and timeout exits 124
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -n 80 $@.part; echo "$*: error, crash or more than $(LIMIT) s"; exit 1; }
	grep -q "No error found" $@.part || { tail -n 20 $@.part; echo "$*: no result in the log"; exit 1; }
	mv $@.part $@
	@echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states,' $@)"

# each fix switched off in turn must give a counterexample
mutant: $(BUILD)/pce_protocol_four_entries.m | tool
	mkdir -p $(BUILD)/mutant
	@status=0; \
	for fix in $(PROTOCOL_FIXES); do \
	  ./mutant.sh pce_protocol.m $$fix $(BUILD)/mutant "$(RUMUR) $(RUMUR_FLAGS)" "$(CC) $(CFLAGS)" $(LIMIT) || status=1; \
	done; \
	for fix in $(FOUR_ENTRY_FIXES); do \
	  ./mutant.sh $(BUILD)/pce_protocol_four_entries.m $$fix $(BUILD)/mutant "$(RUMUR) $(RUMUR_FLAGS)" "$(CC) $(CFLAGS)" $(LIMIT) || status=1; \
	done; \
	for fix in $(PIPELINE_FIXES); do \
	  ./mutant.sh pce_pipeline.m $$fix $(BUILD)/mutant "$(RUMUR) $(RUMUR_FLAGS)" "$(CC) $(CFLAGS)" $(LIMIT) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
