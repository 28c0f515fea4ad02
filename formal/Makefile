RUMUR ?= rumur
CC ?= gcc
THREADS ?= 4
BUILD ?= ../build/formal

RUMUR_FLAGS = --threads $(THREADS) --colour off --deadlock-detection stuttering
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

MODELS = pce_protocol pce_protocol_four_entries pce_pipeline

PROTOCOL_FIXES = FIX_FRONTIER FIX_CLOSE_COUNT FIX_DRAIN_LEAVES_VICTIM FIX_ZERO_FILL \
	FIX_ENTRY_WAIT FIX_ABORT FIX_ABORT_SKIP FIX_SWAP_TOKEN FIX_IN_BURST FIX_SEQ_RELOAD
FOUR_ENTRY_FIXES = FIX_AR_ORDER
PIPELINE_FIXES = FIX_FORWARD FIX_RECHECK FIX_RECHECK_TAKE

.PHONY: all check mutant clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%

all: check

check: $(MODELS:%=$(BUILD)/%.log)

# every stripe holds an entry, no reset, abort or early ing_last, so that two refills can meet
$(BUILD)/pce_protocol_four_entries.m: pce_protocol.m
	mkdir -p $(BUILD)
	sed -e 's/^  ENTRIES: 3;/  ENTRIES: 4;/' \
	    -e 's/^  MAX_ABANDON: 1;/  MAX_ABANDON: 0;/' \
	    -e 's/^  MAX_RESETS: 1;/  MAX_RESETS: 0;/' \
	    -e 's/^  EARLY_LAST: true;/  EARLY_LAST: false;/' $< > $@

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# the verifier exits non-zero when it finds an error
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.part 2>&1 || { tail -n 80 $@.part; exit 1; }
	mv $@.part $@
	@grep -E "No error|states," $@

# each fix switched off in turn must give a counterexample
mutant: $(BUILD)/pce_protocol_four_entries.m
	mkdir -p $(BUILD)/mutant
	@for fix in $(PROTOCOL_FIXES); do \
	  ./mutant.sh pce_protocol.m $$fix $(BUILD)/mutant "$(RUMUR) $(RUMUR_FLAGS)" "$(CC) $(CFLAGS)" || exit 1; \
	done
	@for fix in $(FOUR_ENTRY_FIXES); do \
	  ./mutant.sh $(BUILD)/pce_protocol_four_entries.m $$fix $(BUILD)/mutant "$(RUMUR) $(RUMUR_FLAGS)" "$(CC) $(CFLAGS)" || exit 1; \
	done
	@for fix in $(PIPELINE_FIXES); do \
	  ./mutant.sh pce_pipeline.m $$fix $(BUILD)/mutant "$(RUMUR) $(RUMUR_FLAGS)" "$(CC) $(CFLAGS)" || exit 1; \
	done

clean:
	rm -rf $(BUILD)
