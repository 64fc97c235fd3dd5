# Layout flow

include flow/settings.mk
THREADS ?= $(FLOW_THREADS)
TOOLS_MK ?= tools/tools.mk
ifeq ($(origin LAYOUT),undefined)
include $(TOOLS_MK)
endif

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/mfc.v
FLOW_SDC ?= constraints/mfc_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RUNS_PICTURE ?= $(FLOW_DIR)/place/$(DESIGN_NAME).png

# Settings that each stage reads
SETUP_SETTINGS = DESIGN_NAME FLOW_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER DONT_USE_CELLS
FLOORPLAN_SETTINGS = CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN MACRO_CHANNEL_MIN MACRO_HALO_X MACRO_HALO_Y \
  TAP_DISTANCE TAP_CELL CONTROL_PIN_PITCH NORTH_PIN_LAYER SOUTH_PIN_LAYER WEST_PIN_LAYER
POWER_SETTINGS = POWER_PIN_LAYER MACRO_HALO_X MACRO_HALO_Y
PLACE_SETTINGS = SCAN_CHAINS AXI_SCAN_CHAIN SCAN_ENABLE_FANOUT SCAN_BUFFER PLACE_DENSITY PLACE_REPAIR_TIMING \
  SPARSE_UNITS SPARSE_PADDING_SITES

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FLOW_SDC) \
  $(foreach name,$(SETUP_SETTINGS) $(FLOORPLAN_SETTINGS) $(POWER_SETTINGS) $(PLACE_SETTINGS),$(name)='$($(name))')

# Key a stage on its scripts, settings and input files
# Its inputs.sha1 changes only when their content does, so make reruns the stage then and not on a new date.
# 1 stage, 2 scripts, 3 input files, 4 settings, 5 input database
define flow_stage
$(FLOW_DIR)/$(1)/inputs.sha1: $(2) $(3) flow/settings.mk FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) $(3); $(foreach name,$(SETUP_SETTINGS) $(4),echo "$(name)=$($(name))";) } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi

$(FLOW_DIR)/$(1)/$(DESIGN_NAME).odb: $(FLOW_DIR)/$(1)/inputs.sha1
	@echo "flow: running $(1)"
	@$(FLOW_ENV) STAGE_DIR=$$(@D) $(if $(5),INPUT_DB=$(5)) $(LAYOUT) -exit -no_init flow/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -30 $$(@D)/$(1).log; echo "flow: $(1) failed, see $$(@D)/$(1).log"; exit 1; }
	@test $$@ -nt $$< || { tail -5 $$(@D)/$(1).log; echo "flow: $(1) wrote no database"; exit 1; }
	@grep -E '^(floorplan|scan|place|power):' $$(@D)/$(1).log || true

flow-$(1): $(FLOW_DIR)/$(1)/$(DESIGN_NAME).odb
endef

FLOORPLAN_DB = $(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb
POWER_DB = $(FLOW_DIR)/power/$(DESIGN_NAME).odb
PLACE_DB = $(FLOW_DIR)/place/$(DESIGN_NAME).odb

$(eval $(call flow_stage,floorplan,flow/setup.tcl flow/floorplan.tcl flow/scan.tcl,$(FLOW_NETLIST) $(FLOW_SDC),$(FLOORPLAN_SETTINGS),))
$(eval $(call flow_stage,power,flow/setup.tcl flow/power.tcl,$(FLOORPLAN_DB) $(FLOW_SDC),$(POWER_SETTINGS),$(FLOORPLAN_DB)))
$(eval $(call flow_stage,place,flow/setup.tcl flow/place.tcl flow/scan.tcl,$(POWER_DB) $(FLOW_SDC),$(PLACE_SETTINGS),$(POWER_DB)))

# Draw the placed layout
$(RUNS_PICTURE): $(PLACE_DB) flow/picture.tcl
	@$(FLOW_ENV) DEF_FILE=$(FLOW_DIR)/place/$(DESIGN_NAME).def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/place/picture.log; exit 1; }
	@echo "flow: picture in $@"

flow-picture: $(RUNS_PICTURE)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACE_DB)
	@$(FLOW_ENV) CHECK_DB=$(PLACE_DB) CHECK_SETTINGS=flow/settings.mk \
	  $(LAYOUT) -exit -no_init scripts/check_floorplan.tcl

# See the check fail on a layout that breaks the targets
check-floorplan-bad:
	@if $(FLOW_ENV) CHECK_DB=tests/cases/floorplan_bad/layout.def CHECK_SETTINGS=tests/cases/floorplan_bad/settings.mk \
	  $(LAYOUT) -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	else echo "check-floorplan-bad: failed as expected"; fi

.PHONY: FORCE flow-floorplan flow-power flow-place flow-picture check-floorplan check-floorplan-bad
FORCE:
