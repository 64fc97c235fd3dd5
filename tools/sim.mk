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

# Scan shift on the final netlist
# Fill and tap cells have no model and are left out of the copy. The chain lengths are
# traced in the netlist itself, so the ECO's inserted flops are counted.
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SIM = poppy sim --threads $(SCAN_SHIFT_THREADS) -nospecify --timescale 1ns/1ps
SCAN_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_CHAIN_FILE = $(SCAN_SHIFT_DIR)/chains.txt
SCAN_SHIFT_FILES := $(SCAN_SHIFT_DIR)/cells.v tests/icg_models.sv $(sort $(wildcard sim/models/*.sv)) \
    tests/scan_shift_tb.sv
SCAN_BROKEN_CHAIN := 3
scan_lengths = $$(awk '/^scan: chain/ {printf "+length%d=%d ", $$3, $$4}' $(SCAN_CHAIN_FILE))
copy_scan_netlist = python3 scripts/scan_chains.py $(FINAL_NETLIST) > $(SCAN_CHAIN_FILE) && \
    grep -vE '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(FINAL_NETLIST) \
    > $(SCAN_SHIFT_DIR)/mfc.v

.PHONY: scan-shift scan-shift-bad

# Write cell models from the SS libraries of every Vt
# Clock gates get no model here, so tests/icg_models.sv supplies them.
$(SCAN_SHIFT_DIR)/cells.v:
	@mkdir -p $(@D)
	$(SYNTH) models $(addprefix --lib ,$(SCAN_CELL_LIBS)) -o $@

# Shift a random stream through every chain
scan-shift: $(SCAN_SHIFT_DIR)/cells.v
	$(copy_scan_netlist)
	$(SCAN_SHIFT_SIM) $(SCAN_SHIFT_FILES) $(SCAN_SHIFT_DIR)/mfc.v --top scan_shift_tb --seed 1 $(scan_lengths) \
	    2>&1 | tee $(SCAN_SHIFT_DIR)/scan_shift.log
	@grep -q '^SCAN PASS' $(SCAN_SHIFT_DIR)/scan_shift.log

# See the check fail on a chain with one flop bypassed
scan-shift-bad: $(SCAN_SHIFT_DIR)/cells.v
	$(copy_scan_netlist)
	python3 tests/break_scan_chain.py $(SCAN_SHIFT_DIR)/mfc.v $(SCAN_SHIFT_DIR)/mfc_broken.v --chain $(SCAN_BROKEN_CHAIN)
	@$(SCAN_SHIFT_SIM) $(SCAN_SHIFT_FILES) $(SCAN_SHIFT_DIR)/mfc_broken.v --top scan_shift_tb --seed 1 $(scan_lengths) \
	    > $(SCAN_SHIFT_DIR)/scan_shift_bad.log 2>&1; \
	grep -E '^scan-shift: chain' $(SCAN_SHIFT_DIR)/scan_shift_bad.log; \
	failed=$$(awk '/^scan-shift: chain .*FAIL$$/ {printf "%s ", $$3}' $(SCAN_SHIFT_DIR)/scan_shift_bad.log); \
	if grep -q '^SCAN FAIL' $(SCAN_SHIFT_DIR)/scan_shift_bad.log && [ "$$failed" = "$(SCAN_BROKEN_CHAIN) " ]; then \
	    echo "scan-shift-bad: chain $(SCAN_BROKEN_CHAIN) failed as expected"; \
	else \
	    echo "scan-shift-bad: expected a failure on chain $(SCAN_BROKEN_CHAIN) alone, got '$$failed'"; exit 1; \
	fi

# Bench runs on the RTL with the internal checkers bound
# The sign-off bench cannot reach inside the design, so the cancel-branch checker of the
# atomic unit runs here, on the runs that exercise lock lines. Every checker named in
# RTL_CHECK_REPORTS must report that it watched (a dot stands for a space).
RTL_CHECK_DIR := $(BUILD)/rtl_checks
RTL_CHECK_RUNS ?= lock_line hazards random
RTL_CHECK_REPORTS ?= cancel.branch
RTL_CHECK_FILES := rtl/mfc_pkg.sv $(filter-out rtl/mfc_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
    $(sort $(wildcard sim/models/*.sv)) $(KIT_CELL_MODELS) tests/icg_models.sv model/mfc_model_pkg.sv \
    tb/mfc_tb_pkg.sv tb/mfc_rtl_checks.sv tb/mfc_tb.sv

.PHONY: rtl-checks
rtl-checks:
	@mkdir -p $(RTL_CHECK_DIR)
	@status=0; for run in $(RTL_CHECK_RUNS); do \
	    $(SIM) $(RTL_CHECK_FILES) -I tb --top mfc_tb +test=$$run > $(RTL_CHECK_DIR)/$$run.log 2>&1; \
	    grep -E ': watched|^BENCH|^FATAL' $(RTL_CHECK_DIR)/$$run.log | sed "s/^/rtl-checks: $$run: /"; \
	    watched=1; for report in $(RTL_CHECK_REPORTS); do \
	        grep -q "$$report: watched" $(RTL_CHECK_DIR)/$$run.log || watched=0; \
	    done; \
	    if ! grep -q '^BENCH PASS' $(RTL_CHECK_DIR)/$$run.log || [ $$watched = 0 ]; then \
	        echo "rtl-checks: $$run FAIL"; status=1; \
	    fi; \
	done; exit $$status
