# Sunward-MFC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
LINE_TRACKERS ?= 96
THREADS ?= 3
SIGNOFF_CORES ?= 8

RTL_FILES := $(sort $(wildcard rtl/*.sv))
MODES := func shift
SDC_FILES := $(foreach mode,$(MODES),constraints/mfc_$(mode).sdc)

# Key a stage on the content of its inputs
# $(call content_key,NAME,FILES,SETTINGS) hashes the files and the settings, rewrites
# build/keys/NAME.key only when that hash has changed, and gives the key's path. A target
# that depends on the key reruns when what it reads changed, not when a date moved.
content_key = $(shell mkdir -p $(BUILD)/keys && \
    key=$$({ cat $(sort $(2)) && echo '$(strip $(3))'; } | sha256sum | cut -d' ' -f1) && \
    file=$(BUILD)/keys/$(1).key && \
    { [ "$$(cat $$file 2>/dev/null)" = "$$key" ] || echo $$key > $$file; } && \
    echo $$file)

include tools/tools.mk
include tools/sim.mk
-include murphi/model.mk
-include flow/flow.mk
-include eco/eco.mk

.PHONY: all synth synth-timing equiv early model test signoff signoff-base signoff-eco own-checks check-vt
all: synth

# Synthesis
synth: $(BUILD)/synth/mfc.v

synth-timing: $(foreach mode,$(MODES),$(BUILD)/sta/synth_$(mode).rpt)

# Equivalence of the synthesized netlist
equiv: $(BUILD)/equiv/synth.pass

# Constraints against the synthesized netlist
early: $(BUILD)/synth/mfc.v
	$(SIGNOFF) run signoff/mfc.toml --early $(BUILD)/synth/mfc.v

# Protocol models
ifeq ($(wildcard murphi/model.mk),)
model:
	@echo "model: no protocol models are set up"; exit 1
endif

# Testbench on the RTL
test:
	$(SIGNOFF) run signoff/mfc.toml --only lock,design,bench --out $(BUILD)/signoff/test

# Continuous integration: function checks, synthesis, layout and own checks
ci:
	scripts/ci.sh

# Full sign-off of both revisions: the layouts from a clean checkout, the sign-off command
# on each and the own checks. Everything runs even when a step fails, so that one run
# reports every miss. signoff-base takes the base revision alone, and signoff-eco the eco
# revision on the base layout that build/ holds or makes. The ECO's stages run as make calls
# of their own, because each stage's key is taken from the content of the stage before it.
signoff: synth flow-gds views
	status=0; \
	$(SIGNOFF) run signoff/mfc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	{ $(MAKE) eco-synth && $(MAKE) eco-patch && $(MAKE) eco-layout eco-views; } || status=1; \
	$(SIGNOFF) run signoff/mfc.toml -D variant=eco -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

signoff-base: synth flow-gds views
	status=0; \
	$(SIGNOFF) run signoff/mfc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-eco: synth flow-gds
	status=0; \
	{ $(MAKE) eco-synth && $(MAKE) eco-patch && $(MAKE) eco-layout eco-views; } || status=1; \
	$(SIGNOFF) run signoff/mfc.toml -D variant=eco -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

# Checks the sign-off command does not make
# Each is a prerequisite of its own, so that make -k runs every one after a failure
own-checks: four-state check-floorplan check-layout clock-report clock-slew check-sdc-view scan-shift equiv-final check-vt mutant-proof

check-vt: $(FINAL_DB)
	tclsh scripts/check_vt.tcl $(BUILD)/flow/final/mfc.def
