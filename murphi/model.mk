# Protocol models

MODEL_DIR := build/murphi
MODEL_NAMES := messages snoop_pipeline window
MODEL_TIME_LIMIT := 300
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIBS := -lpthread

# Deadlock check of each model
# The pipeline model ends every run in an idle cycle that leaves the state as
# it is, so only a state with no enabled rule counts as a deadlock there.
MODEL_DEADLOCK_messages := stuttering
MODEL_DEADLOCK_snoop_pipeline := stuck
MODEL_DEADLOCK_window := stuttering

# Constants set for each run
# A model with settings is checked once for each entry, in a copy with the
# constants of that entry changed (CONSTANT=VALUE, several joined by commas).
# Rules are switched off at the values that the file itself sets.
MODEL_SETTINGS_snoop_pipeline := FIELD=0 FIELD=1
MODEL_SETTINGS_window := FIELD=0 FIELD=1 FIELD=2 FIELD=2,SLOTS=1

# Design rules that each model must show to be needed
# Each entry is RULE=WORD: with RULE set to false the checker must report an
# error whose message contains WORD. RULE=WORD,CONSTANT=VALUE,... also sets
# constants for that run, for a rule that the default setting cannot reach.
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
    WINDOW_COVERS_MATCH_STAGE=stale \
    RETRY_DECIDED_ONCE=RETRY,FIELD=1 \
    RETRIED_SNOOP_KEEPS_HIT=held,FIELD=1 \
    COUNT_STOPS_AT_ZERO=stale,FIELD=1,SNOOP_BUDGET=3 \
    WINDOW_FOLLOWS_LINE=stale,FIELD=1
MODEL_RULES_window := \
    SNOOP_RETRY_ENDS_REQUEST=wrote \
    RETRIED_SNOOP_HAS_NO_EFFECT=fails \
    COUNT_DROPS_ON_RETRY=outside \
    HIT_KEEPS_COUNT=outside \
    MARKED_FILL_LOADS_NOTHING=outside \
    SWITCH_CLOSES_WINDOW=outside \
    OWN_WRITE_CLOSES_WINDOW=outside \
    OTHER_HIT_CLOSES_WINDOW=outside \
    WINDOW_FOLLOWS_LINE=outside \
    WINDOW_HOLDS_PASSED_PUTLLC=inside \
    FILL_SPARES_WINDOW_LINE=replaced,SLOTS=1

.PHONY: model model-tool $(MODEL_NAMES:%=model-%)
.NOTPARALLEL: model

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all protocol models pass"

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: no C compiler ($(MODEL_CC))"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Check the base rules at each setting, then each rule switched off
$(MODEL_NAMES:%=model-%): model-%: murphi/%.m | model-tool
	@for setting in $(or $(MODEL_SETTINGS_$*),-); do \
	    name=$*; source=$<; label=$*; \
	    if [ "$$setting" != - ]; then \
	        name=$*-$$(echo $$setting | tr ',=' '--'); source=$(MODEL_DIR)/$$name.m; label="$* ($$setting)"; \
	        cp $< $$source; \
	        for pair in $$(echo $$setting | tr , ' '); do \
	            constant=$${pair%%=*}; value=$${pair#*=}; \
	            sed -i "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $$source; \
	            grep -q "^  $$constant: $$value;" $$source || { echo "model: no constant $$constant in $<"; exit 1; }; \
	        done; \
	    fi; \
	    echo "model: $$label with every rule"; \
	    rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) \
	        --output $(MODEL_DIR)/$$name.c $$source || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c $(MODEL_LIBS) || exit 1; \
	    status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	    tail -n 1 $(MODEL_DIR)/$$name.log; \
	    if [ $$status -eq 124 ]; then \
	        echo "model: $$label ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	    fi; \
	    if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	        grep -m 1 -A 2 "error trace for" $(MODEL_DIR)/$$name.log; \
	        echo "model: $$label FAILED, trace in $(MODEL_DIR)/$$name.log"; exit 1; \
	    fi; \
	done
	@for entry in $(MODEL_RULES_$*); do \
	    rule=$${entry%%=*}; rest=$${entry#*=}; word=$${rest%%,*}; copy=$(MODEL_DIR)/$*-without-$$rule; \
	    settings=; [ "$$rest" = "$$word" ] || settings=$$(echo $${rest#*,} | tr , ' '); \
	    echo "model: $* without $$rule$${settings:+ ($$settings)}"; \
	    sed "s/^  $$rule: true;/  $$rule: false;/" $< > $$copy.m; \
	    grep -q "^  $$rule: false;" $$copy.m || { echo "model: no switch $$rule in $<"; exit 1; }; \
	    for setting in $$settings; do \
	        constant=$${setting%%=*}; value=$${setting#*=}; \
	        sed -i "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $$copy.m; \
	        grep -q "^  $$constant: $$value;" $$copy.m || { echo "model: no constant $$constant in $<"; exit 1; }; \
	    done; \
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
