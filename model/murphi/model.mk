# Murphi protocol models, run with `make model` (outside CI)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4

# lane_issue needs about 1 GB for its seen-state set
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --set-capacity 1073741824
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "$(MODEL_CC) not found"; exit 1; }

$(MODEL_BUILD)/load_buffer.c: $(MODEL_SOURCE)/load_buffer.m | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

# The break run lets the load-store unit send one group past its credits.
$(MODEL_BUILD)/load_buffer_break.m: $(MODEL_SOURCE)/load_buffer.m
	mkdir -p $(MODEL_BUILD)
	sed 's/CREDIT_BREAK: false;/CREDIT_BREAK: true;/' $< > $@
	grep -q 'CREDIT_BREAK: true;' $@

$(MODEL_BUILD)/load_buffer_break.c: $(MODEL_BUILD)/load_buffer_break.m | model-tools
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

# The lane model clocks every cycle, so a stall shows up in its own watchdog
# rather than as a state with no successor.
$(MODEL_BUILD)/lane_issue.c: $(MODEL_SOURCE)/lane_issue.m | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.running 2>&1 || { tail -40 $@.running; exit 1; }
	mv $@.running $@
	@grep -A2 'State Space Explored' $@ | tail -1

model: $(MODEL_BUILD)/load_buffer.log $(MODEL_BUILD)/load_buffer_break.log $(MODEL_BUILD)/lane_issue.log
