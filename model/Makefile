# Murphi models of the bucket store, run outside CI

BUILD := ../build/model
LIMIT := 300
RUMUR := rumur --threads 2
CC := cc -O2 -mcx16

MODELS := directory_pipeline bucket_messages
FAULTS := fault_forward fault_nonempty fault_stop fault_ready

.SECONDARY:
.PHONY: all models faults clean $(addprefix run-,$(MODELS)) $(addprefix catch-,$(FAULTS))

all models: $(addprefix run-,$(MODELS))

faults: $(addprefix catch-,$(FAULTS))

$(BUILD):
	mkdir -p $@

# verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

# A model passes only when it finishes inside the limit with no error, deadlock or liveness failure.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: did not finish in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -E "failed|deadlock|rror" $(BUILD)/$*.log | head -5; echo "$*: FAILED, trace in $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: passed"

# faulty variants, each expected to fail
$(BUILD)/fault_forward.m: directory_pipeline.m | $(BUILD)
	sed 's/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/' $< > $@
	grep -q "FORWARD_DEPTH: 2;" $@

$(BUILD)/fault_nonempty.m: directory_pipeline.m | $(BUILD)
	sed 's/^  USE_NONEMPTY: 1;/  USE_NONEMPTY: 0;/' $< > $@
	grep -q "USE_NONEMPTY: 0;" $@

$(BUILD)/fault_ready.m: directory_pipeline.m | $(BUILD)
	sed 's/^  READY_RESERVE: 1;/  READY_RESERVE: 0;/' $< > $@
	grep -q "READY_RESERVE: 0;" $@

$(BUILD)/fault_stop.m: bucket_messages.m | $(BUILD)
	sed 's/^    if drain = DrainIdle then$$/    if drain = DrainIdle | drain = Draining then/' $< > $@
	grep -q "drain = DrainIdle | drain = Draining then" $@

$(addprefix catch-,$(FAULTS)): catch-%: $(BUILD)/%
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: fault NOT caught"; exit 1; fi; \
	grep -E "Assertion failed|Invariant .*failed|deadlock|liveness" $(BUILD)/$*.log | head -1 | sed 's/^[[:space:]]*/$*: caught: /'; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(FAULTS)) $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/fault_*.m
