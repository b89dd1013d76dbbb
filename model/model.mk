# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := lrc_messages lrc_pipeline lrc_log
MODEL_BAD := $(basename $(notdir $(wildcard model/bad/*.sed)))
MODEL_THREADS ?= 2
MODEL_CPUS ?= 0-1
MODEL_TIMEOUT ?= 600

.PHONY: model model-bad
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/bad/%.m $(MODEL_BUILD)/bad/%.c

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

model-bad: $(addprefix $(MODEL_BUILD)/bad/,$(addsuffix .caught,$(MODEL_BAD)))

# GENERATE AND COMPILE
$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(dir $@)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUN
# A run passes only on the checker's own "No error found"; a time-out or crash fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: $* failed"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@

# BROKEN COPIES
# Each sed script names its model and the violation that the checker must report.
$(MODEL_BUILD)/bad/%.m: model/bad/%.sed $(addprefix model/,$(addsuffix .m,$(MODEL_NAMES)))
	mkdir -p $(dir $@)
	sed -f $< model/$$(sed -n 's/^# model: //p' $<).m > $@
	! cmp -s $@ model/$$(sed -n 's/^# model: //p' $<).m

# One thread keeps the search breadth-first, so the shortest violation is the one reported.
$(MODEL_BUILD)/bad/%.c: $(MODEL_BUILD)/bad/%.m
	rumur --threads 1 --output $@ $<

$(MODEL_BUILD)/bad/%.caught: $(MODEL_BUILD)/bad/%.bin
	! timeout $(MODEL_TIMEOUT) taskset -c $(MODEL_CPUS) $< > $(MODEL_BUILD)/bad/$*.log 2>&1
	grep -qF "$$(sed -n 's/^# expect: //p' model/bad/$*.sed)" $(MODEL_BUILD)/bad/$*.log \
	  || { echo "model-bad: $* failed without the expected violation"; exit 1; }
	echo "model-bad: $* caught: $$(sed -n 's/^# expect: //p' model/bad/$*.sed)"
	touch $@
