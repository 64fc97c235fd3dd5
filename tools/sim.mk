# Simulator runs of the project's own checks

FOUR_STATE_DIR := $(BUILD)/four_state
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
FOUR_STATE_FILES := rtl/mfc_pkg.sv $(filter-out rtl/mfc_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
    $(sort $(wildcard sim/models/*.sv)) $(KIT_CELL_MODELS) tests/four_state_tb.sv

.PHONY: four-state four-state-bad

# Run the design from unknown state through both resets
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(SIM) $(FOUR_STATE_FILES) --top four_state_tb --seed 1 2>&1 | tee $(FOUR_STATE_DIR)/four_state.log
	@grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/four_state.log

# See the check fail when the resets are left out
four-state-bad:
	@mkdir -p $(FOUR_STATE_DIR)
	@if $(SIM) $(FOUR_STATE_FILES) --top four_state_tb --seed 1 +skip_reset > $(FOUR_STATE_DIR)/four_state_bad.log 2>&1 \
	    && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/four_state_bad.log; then \
	    echo "four-state-bad: the check passed without reset"; exit 1; \
	else \
	    grep -E '^four-state' $(FOUR_STATE_DIR)/four_state_bad.log | tail -3; \
	    echo "four-state-bad: failed as expected"; \
	fi
