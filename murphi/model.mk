# Protocol models

MODEL_DIR := build/murphi
MODEL_NAMES := messages snoop_pipeline
MODEL_TIME_LIMIT := 300
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIBS := -lpthread

# Deadlock check of each model
# The pipeline model ends every run in an idle cycle that leaves the state as
# it is, so only a state with no enabled rule counts as a deadlock there.
MODEL_DEADLOCK_messages := stuttering
MODEL_DEADLOCK_snoop_pipeline := stuck

# Design rules that each model must show to be needed
# Each entry is RULE=WORD: with RULE set to false the checker must report an
# error whose message contains WORD.
MODEL_RULES_messages := \
    EXCLUSIVE_AS_SNOOPED_WRITE=lost \
    MARKED_PUT_FAILS=lost \
    WRITE_THROUGH_ANSWERS_HIT=lost \
    SNOOPED_WRITE_ENDS_WRITE_THROUGH=lost \
    PUT_INVALIDATES_HELD_LINE=held \
    SWITCH_MARKS_FILL=switch
MODEL_RULES_snoop_pipeline := \
    SNOOP_BEFORE_PUT=PUTLLC \
    HIT_MEETS_PIPELINE=stale \
    FILL_MEETS_PIPELINE=stale \
    WINDOW_COVERS_MATCH_STAGE=stale

.PHONY: model model-tool $(MODEL_NAMES:%=model-%)
.NOTPARALLEL: model

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all protocol models pass"

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: no C compiler ($(MODEL_CC))"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Check the base rules, then each rule switched off
$(MODEL_NAMES:%=model-%): model-%: murphi/%.m | model-tool
	@echo "model: $* with every rule"
	@rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) \
	    --output $(MODEL_DIR)/$*.c $<
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c $(MODEL_LIBS)
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	tail -n 1 $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then \
	    echo "model: $* ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    grep -m 1 -A 2 "error trace for" $(MODEL_DIR)/$*.log; \
	    echo "model: $* FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@for entry in $(MODEL_RULES_$*); do \
	    rule=$${entry%%=*}; word=$${entry#*=}; copy=$(MODEL_DIR)/$*-without-$$rule; \
	    echo "model: $* without $$rule"; \
	    sed "s/^  $$rule: true;/  $$rule: false;/" $< > $$copy.m; \
	    grep -q "^  $$rule: false;" $$copy.m || { echo "model: no switch $$rule in $<"; exit 1; }; \
	    rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) \
	        --output $$copy.c $$copy.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$copy $$copy.c $(MODEL_LIBS) || exit 1; \
	    status=0; timeout $(MODEL_TIME_LIMIT) $$copy > $$copy.log 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ]; then \
	        echo "model: $* without $$rule ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	    fi; \
	    found=$$(grep -m 1 -A 2 "error trace for" $$copy.log | tail -n 1); \
	    if [ $$status -eq 0 ] || ! echo "$$found" | grep -q "$$word"; then \
	        echo "model: $* without $$rule was not caught as expected, log in $$copy.log"; exit 1; \
	    fi; \
	    echo "  caught:$$found ($$(grep -c 'fired\.$$' $$copy.log) states in the trace)"; \
	done
