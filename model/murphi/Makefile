# Model checks of the training handshake and the deskew pipeline (rumur)

RUMUR ?= rumur
MODEL_CC ?= gcc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(shell readlink -m ../../build)/model/murphi

RUMUR_FLAGS := --quiet --deadlock-detection off
CC_FLAGS := -O2 -mcx16

.PHONY: all check counterexamples training-3 clean
.SECONDARY:
.SECONDEXPANSION:

all: check counterexamples

check: $(BUILD)/training.pass $(BUILD)/deskew.pass

# Each variant changes one constant line of a model; its check must fail
# with the message given. Variants run on one thread, so that the trace
# in the log is a shortest one.
VARIANTS := lockn_after_word_lock hold_after_htpdn hold_latency unequal_broadcast behind_limit read_gap flush_length

lockn_after_word_lock.model := training
lockn_after_word_lock.from := LOCKN_AFTER_WORD_LOCK: false;
lockn_after_word_lock.to := LOCKN_AFTER_WORD_LOCK: true;
lockn_after_word_lock.expect := liveness property "the link comes up once faults stop" violated

hold_after_htpdn.model := training
hold_after_htpdn.from := HOLD_AFTER_HTPDN: true;
hold_after_htpdn.to := HOLD_AFTER_HTPDN: false;
hold_after_htpdn.expect := invariant "up only while the transmitter sends alignment blocks" failed

hold_latency.model := training
hold_latency.from := HOLD_COVERS_LATENCY: true;
hold_latency.to := HOLD_COVERS_LATENCY: false;
hold_latency.expect := lockn_in edge after the hold time

unequal_broadcast.model := deskew
unequal_broadcast.from := UNEQUAL_BROADCAST: false;
unequal_broadcast.to := UNEQUAL_BROADCAST: true;
unequal_broadcast.expect := lanes step in different cycles

behind_limit.model := deskew
behind_limit.from := BEHIND_LIMIT: 1;
behind_limit.to := BEHIND_LIMIT: 2;
behind_limit.expect := lanes leave words of different stream positions

read_gap.model := deskew
read_gap.from := READ_GAP: 4;
read_gap.to := READ_GAP: 2;
read_gap.expect := group read without a word at the head

flush_length.model := deskew
flush_length.from := FLUSH_LAST: 3;
flush_length.to := FLUSH_LAST: 1;
flush_length.expect := first group after alignment is not a marker on every lane

counterexamples: $(foreach v,$(VARIANTS),$(BUILD)/$(v).fail)

$(BUILD):
	mkdir -p $@

# models as written
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%.pass: $(BUILD)/%.c
	$(MODEL_CC) $(CC_FLAGS) -o $(BUILD)/$* $< -lpthread
	rm -f $@
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*.summary; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | tee -a $(BUILD)/$*.summary; \
	test $$status -eq 0 || { echo "$*: check failed, see $(BUILD)/$*.log"; exit 1; }; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result in $(BUILD)/$*.log"; exit 1; }
	touch $@

# variants that must fail
$(BUILD)/%.variant.m: $$($$*.model).m | $(BUILD)
	test "$$(grep -c -x -F '  $($*.from)' $<)" -eq 1
	sed 's/^  $($*.from)$$/  $($*.to)/' $< > $@
	! cmp -s $< $@

$(BUILD)/%.variant.c: $(BUILD)/%.variant.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(BUILD)/%.fail: $(BUILD)/%.variant.c
	$(MODEL_CC) $(CC_FLAGS) -o $(BUILD)/$*.variant $< -lpthread
	rm -f $@
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$*.variant > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*.summary; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | tee -a $(BUILD)/$*.summary; \
	test $$status -eq 1 || { echo "$*: expected a failed check, see $(BUILD)/$*.log"; exit 1; }; \
	grep -q -F '$($*.expect)' $(BUILD)/$*.log || { echo "$*: failed for another reason, see $(BUILD)/$*.log"; exit 1; }
	touch $@

# the training model at three lanes, outside the default target
training-3: $(BUILD)/training3.pass

$(BUILD)/training3.m: training.m | $(BUILD)
	test "$$(grep -c -x -F '  LANES: 2;' $<)" -eq 1
	sed 's/^  LANES: 2;$$/  LANES: 3;/' $< > $@

$(BUILD)/training3.c: $(BUILD)/training3.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

clean:
	rm -rf $(BUILD)
