# Tool commands and their thread counts

# Synthesis
SYNTH_THREADS := $(THREADS)
SYNTH := gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Placement and routing
PNR_THREADS := $(THREADS)
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Simulation
SIM_THREADS := $(THREADS)
SIM := poppy sim --threads $(SIM_THREADS)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Equivalence
EQUIV_THREADS := $(THREADS)
EQUIV := eqcheck --threads $(EQUIV_THREADS)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Static timing and sign-off
TIMER := sta -no_splash -exit
SIGNOFF := signoff

# Synthesize the mfc level
SYNTH_KEY := $(call content_key,synth,$(RTL_FILES) constraints/mfc_func.sdc tools/synth.tcl,\
    LINE_TRACKERS=$(LINE_TRACKERS) $(SYNTH_VERSION))

$(BUILD)/synth/mfc.v: $(SYNTH_KEY)
	@mkdir -p $(@D)
	rm -f $@
	SYNTH_OUT=$(@D) LINE_TRACKERS=$(LINE_TRACKERS) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/cell_counts.txt

# Time the synthesized netlist in each mode
define synth_timing_rule
$(BUILD)/sta/synth_$(1).rpt: $$(call content_key,synth_timing_$(1),$(SYNTH_KEY) constraints/mfc_$(1).sdc scripts/synth_timing.tcl,) | $(BUILD)/synth/mfc.v
	@mkdir -p $$(@D)
	TIMING_NETLIST=$(BUILD)/synth/mfc.v TIMING_SDC=constraints/mfc_$(1).sdc TIMING_REPORT=$$@ \
	    $(TIMER) scripts/synth_timing.tcl 2>&1 | grep -v 'timing group from output port' | tee $$(@D)/synth_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call synth_timing_rule,$(mode))))
