BUILD ?= $(abspath ../../build/model/murphi)
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
CPUS ?= 0-3

MODELS := window lane
BROKEN := window-TURNOVER_RULE window-SPLIT_BEATS window-FLUSH_HALVES \
          window-LAST_BEAT_EMITS window-EMPTY_HALF_FLUSH window-UPDATED_WITHOUT_H4 \
          lane-TURNOVER_RULE lane-UPDATE_BYPASS lane-WRITTEN_BYPASS lane-OLDER_FIRST \
          lane-UPDATED_PARTIAL

.PHONY: model pass broken clean
.SECONDARY:

model: pass broken
	@cat $(BUILD)/*.result

pass: $(MODELS:%=$(BUILD)/%.result)

broken: $(BROKEN:%=$(BUILD)/%.result)

$(BUILD)/%.m: %.m
	@mkdir -p $(BUILD)
	cp $< $@

# a broken variant turns one switch off and must fail
$(BUILD)/window-%.m: window.m
	@mkdir -p $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/lane-%.m: lane.m
	@mkdir -p $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	taskset -c $(CPUS) $< > $@ 2>&1 || true

$(BUILD)/window.result $(BUILD)/lane.result: $(BUILD)/%.result: $(BUILD)/%.log
	grep -q 'No error found' $< || { grep -m1 -A2 'error trace' $< ; exit 1; }
	printf '%-26s pass  %s\n' $* "$$(grep -m1 'states,' $< | sed 's/^[[:space:]]*//')" > $@

$(BUILD)/%.result: $(BUILD)/%.log
	grep -q 'Assertion failed' $< || { echo "$* must fail an assertion"; tail -3 $<; exit 1; }
	printf '%-26s fail  %s  %s\n' $* "$$(grep -m1 'Assertion failed' $< | sed 's/.*: //')" \
	  "$$(grep -m1 'states,' $< | sed 's/^[[:space:]]*//')" > $@

clean:
	rm -rf $(BUILD)
