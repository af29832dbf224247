#-------------------------------------------------------------------------------
# Makefile
# Murphi models of the texel miss and fill protocol
#-------------------------------------------------------------------------------

BUILD      := ../build/model
CASES      := ../tests/cases
RUMUR      := rumur
CC         := cc
CFLAGS     := -O2 -mcx16 -pthread
TIMEOUT    := 300

# The liveness pass of a rumur checker runs on one thread, so the runs go side
# by side, one thread each, four at a time.
JOBS       := 4
RUMURFLAGS := --threads 1 --deadlock-detection off --colour off --quiet

SCENARIOS  := 0 1 2
GOOD       := fill_link $(addprefix lookup_pipeline_s,$(SCENARIOS))
BAD        := $(basename $(notdir $(wildcard $(CASES)/model_*.sed)))

.PHONY: model checks
.SECONDARY:

model:
	$(MAKE) -j$(JOBS) checks

checks: $(GOOD:%=$(BUILD)/%.pass) $(BAD:%=$(BUILD)/%.fail)

#-------------------------------------------------------------------------------
# Sources
#-------------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/fill_link.m: fill_link.m | $(BUILD)
	cp $< $@

$(BUILD)/lookup_pipeline_s%.m: lookup_pipeline.m | $(BUILD)
	sed 's/^\(  SCENARIO *\): [0-9]*;/\1: $*;/' $< > $@

$(BUILD)/model_%.m: $(CASES)/model_%.sed fill_link.m lookup_pipeline.m | $(BUILD)
	sed -f $< $$(sed -n 's/^# model: //p' $<).m > $@

#-------------------------------------------------------------------------------
# Checkers
#-------------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

#-------------------------------------------------------------------------------
# Runs
#-------------------------------------------------------------------------------

# A time-out or a crash fails the run like an error does.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E ' states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	touch $@

# A bad case passes only when its checker stops on the expected property.
$(BUILD)/model_%.fail: $(BUILD)/model_%.bin $(CASES)/model_%.sed
	rm -f $@
	@if timeout $(TIMEOUT) $< > $(BUILD)/model_$*.log 2>&1; then \
	  echo "model_$*: no error found"; exit 1; fi
	grep -q "$$(sed -n 's/^# expect: //p' $(CASES)/model_$*.sed)" $(BUILD)/model_$*.log || \
	  { echo "model_$*: stopped on another error"; tail -40 $(BUILD)/model_$*.log; exit 1; }
	@echo "model_$*: fails as expected"
	touch $@
