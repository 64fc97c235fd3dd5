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
FLOW_SHIFT_SDC ?= constraints/mfc_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RUNS_PICTURE ?= $(FLOW_DIR)/place/$(DESIGN_NAME).png

# Settings that each stage reads
SETUP_SETTINGS = DESIGN_NAME FLOW_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER DONT_USE_CELLS
FLOORPLAN_SETTINGS = CORE_UTILIZATION DIE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_CHANNEL_MIN MACRO_HALO_X MACRO_HALO_Y MACRO_ROW_GAP \
  TAP_DISTANCE TAP_CELL CONTROL_PIN_PITCH NORTH_PIN_LAYER SOUTH_PIN_LAYER WEST_PIN_LAYER
POWER_SETTINGS = POWER_PIN_LAYER POWER_PIN_SEGMENT POWER_M7_PITCH POWER_M7_WIDTH POWER_TOP_PITCH POWER_TOP_WIDTH \
  POWER_MACRO_M5_PITCH MACRO_HALO_X MACRO_HALO_Y
PLACE_SETTINGS = SCAN_CHAINS AXI_SCAN_CHAIN SCAN_ENABLE_FANOUT SCAN_BUFFER PLACE_DENSITY PLACE_REPAIR_TIMING \
  SPARSE_UNITS SPARSE_PADDING_SITES
CTS_SETTINGS = MACRO_HALO_X CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_DIVIDER_SPAN CTS_NDR CTS_MAX_SKEW CTS_MAX_SLEW CTS_REPAIR_TNS CTS_HOLD_MARGIN
ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENTS ROUTE_PIN_STRIP ROUTE_CONGESTION_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_TIME_LIMIT CTS_REPAIR_TNS
REPAIR_SETTINGS = REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN ROUTE_TIME_LIMIT
FINAL_SETTINGS = FILL_CELLS

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FLOW_SDC) SDC_SHIFT=$(FLOW_SHIFT_SDC) \
  $(foreach name,$(SETUP_SETTINGS) $(FLOORPLAN_SETTINGS) $(POWER_SETTINGS) $(PLACE_SETTINGS) \
    $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(REPAIR_SETTINGS) $(FINAL_SETTINGS),$(name)='$($(name))')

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
	@grep -E '^(floorplan|scan|place|power|cts|route|route_global|repair|repair_routed|final):' $$(@D)/$(1).log || true

flow-$(1): $(FLOW_DIR)/$(1)/$(DESIGN_NAME).odb
endef

FLOORPLAN_DB = $(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb
POWER_DB = $(FLOW_DIR)/power/$(DESIGN_NAME).odb
PLACE_DB = $(FLOW_DIR)/place/$(DESIGN_NAME).odb
CTS_DB = $(FLOW_DIR)/cts/$(DESIGN_NAME).odb
ROUTE_DB = $(FLOW_DIR)/route/$(DESIGN_NAME).odb
REPAIR_DB = $(FLOW_DIR)/repair/$(DESIGN_NAME).odb
FINAL_DB = $(FLOW_DIR)/final/$(DESIGN_NAME).odb

$(eval $(call flow_stage,floorplan,flow/setup.tcl flow/floorplan.tcl flow/scan.tcl,$(FLOW_NETLIST) $(FLOW_SDC),$(FLOORPLAN_SETTINGS),))
$(eval $(call flow_stage,power,flow/setup.tcl flow/power.tcl flow/power_grid.tcl,$(FLOORPLAN_DB) $(FLOW_SDC),$(POWER_SETTINGS),$(FLOORPLAN_DB)))
$(eval $(call flow_stage,place,flow/setup.tcl flow/place.tcl flow/scan.tcl,$(POWER_DB) $(FLOW_SDC),$(PLACE_SETTINGS),$(POWER_DB)))
$(eval $(call flow_stage,cts,flow/setup.tcl flow/cts.tcl flow/scan.tcl flow/report.tcl,$(PLACE_DB) $(FLOW_SDC) $(FLOW_SHIFT_SDC),$(CTS_SETTINGS),$(PLACE_DB)))
$(eval $(call flow_stage,route,flow/setup.tcl flow/route.tcl flow/report.tcl,$(CTS_DB) $(FLOW_SDC) $(FLOW_SHIFT_SDC),$(ROUTE_SETTINGS),$(CTS_DB)))
$(eval $(call flow_stage,repair,flow/setup.tcl flow/repair.tcl flow/report.tcl,$(ROUTE_DB) $(FLOW_SDC) $(FLOW_SHIFT_SDC),$(REPAIR_SETTINGS),$(ROUTE_DB)))
$(eval $(call flow_stage,final,flow/setup.tcl flow/final.tcl flow/report.tcl,$(REPAIR_DB) $(FLOW_SDC) $(FLOW_SHIFT_SDC),$(FINAL_SETTINGS),$(REPAIR_DB)))

# Time the final layout at each corner in a session of its own
FINAL_CORNERS = SS FF
FINAL_TIMING = $(foreach corner,$(FINAL_CORNERS),$(FLOW_DIR)/final/timing_$(corner).rpt)

$(FLOW_DIR)/final/timing_%.rpt: $(FINAL_DB) flow/final_timing.tcl flow/setup.tcl flow/report.tcl
	@$(FLOW_ENV) STAGE_DIR=$(@D) INPUT_DB=$(FINAL_DB) TIMING_CORNER=$* TIMING_REPORT=$@.new \
	  TIMING_SPEF=$(FLOW_DIR)/final/$(DESIGN_NAME).spef \
	  $(LAYOUT) -exit -no_init flow/final_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; echo "flow: final timing at $* failed"; exit 1; }
	@mv $@.new $@
	@grep -E '^final_$*:' $(@D)/timing_$*.log

flow-final-timing: $(FINAL_TIMING)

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


# GDS of the final layout with the kit's cells merged in
STREAM ?= klayout -zz
FINAL_GDS = $(FLOW_DIR)/final/$(DESIGN_NAME).gds

$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	@$(STREAM) -rd def_file=$(FLOW_DIR)/final/$(DESIGN_NAME).def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd design=$(DESIGN_NAME) -r flow/gds.py > $(FLOW_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final/gds.log; rm -f $@; echo "flow: gds failed"; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/final/gds.log

flow-gds: $(FINAL_GDS) $(FINAL_TIMING)

# Hand-off views: GDS, netlist, parasitics and timing model for each corner, abstract, constraints
VIEW_DIR ?= build/views
VIEW_CORNERS = SS TT FF
VIEW_SDC = $(VIEW_DIR)/$(DESIGN_NAME)_model.sdc
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc)

views: $(FINAL_GDS) $(FINAL_DB) $(VIEW_SDCS)
	@mkdir -p $(VIEW_DIR)
	@grep -v '^ *set_driving_cell' $(FLOW_SDC) > $(VIEW_SDC)
	@$(foreach corner,$(VIEW_CORNERS),$(FLOW_ENV) SDC_FUNC=$(VIEW_SDC) INPUT_DB=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(corner) \
	  $(if $(filter SS,$(corner)),VIEW_ABSTRACT=1) $(LAYOUT) -exit -no_init flow/views.tcl > $(VIEW_DIR)/views_$(corner).log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$(corner).log; exit 1; }; grep '^views:' $(VIEW_DIR)/views_$(corner).log;)
	@cp $(FINAL_GDS) $(FLOW_DIR)/final/$(DESIGN_NAME).v $(VIEW_DIR)/
	@rm $(VIEW_SDC)
	@ls $(VIEW_DIR)

# Constraints view of each mode, written by the timer from the routed database
# Clocks are propagated and every port budget counts from a reference register, so that the
# view loads in any SDC reader without the sign-off helper that the committed SDC sources.
# The register arrivals that choose the reference registers are read at each corner in a
# session of its own (view_arrivals_MODE_CORNER.txt in the final stage folder), since a session
# with several corners can give the divided clock a latency that mixes them.
# 1 view folder, 2 final stage folder, 3 mode
define sdc_view_rule
$(1)/$(DESIGN_NAME)_$(3).sdc: $(2)/$(DESIGN_NAME).odb constraints/mfc_$(3).sdc flow/view_sdc.tcl flow/view_arrivals.tcl flow/setup.tcl
	@mkdir -p $$(@D)
	@$$(foreach corner,$$(VIEW_CORNERS),$$(FLOW_ENV) SDC_FUNC=constraints/mfc_$(3).sdc INPUT_DB=$(2)/$(DESIGN_NAME).odb \
	  VIEW_SPEF=$(2)/$(DESIGN_NAME).spef VIEW_MODE=$(3) VIEW_CORNERS=$$(corner) \
	  VIEW_ARRIVALS=$(2)/view_arrivals_$(3)_$$(corner).txt $$(LAYOUT) -exit -no_init flow/view_arrivals.tcl \
	  > $(2)/view_arrivals_$(3)_$$(corner).log 2>&1 || { tail -20 $(2)/view_arrivals_$(3)_$$(corner).log; \
	  echo "views: the $(3) arrivals at $$(corner) failed"; exit 1; }; grep '^view_arrivals:' $(2)/view_arrivals_$(3)_$$(corner).log;)
	@$$(FLOW_ENV) SDC_FUNC=constraints/mfc_$(3).sdc INPUT_DB=$(2)/$(DESIGN_NAME).odb VIEW_SPEF=$(2)/$(DESIGN_NAME).spef \
	  VIEW_MODE=$(3) VIEW_CORNERS='$$(VIEW_CORNERS)' VIEW_SDC=$$@.new \
	  VIEW_ARRIVALS='$$(foreach corner,$$(VIEW_CORNERS),$(2)/view_arrivals_$(3)_$$(corner).txt)' \
	  $$(LAYOUT) -exit -no_init flow/view_sdc.tcl > $(1)/view_sdc_$(3).log 2>&1 \
	  || { tail -20 $(1)/view_sdc_$(3).log; rm -f $$@.new; echo "views: the $(3) constraints view failed"; exit 1; }
	@mv $$@.new $$@
	@grep '^view_sdc:' $(1)/view_sdc_$(3).log
endef

$(foreach mode,$(MODES),$(eval $(call sdc_view_rule,$(VIEW_DIR),$(FLOW_DIR)/final,$(mode))))

# Load each constraints view alone in a plain timer, at each corner of the final timing
# The worst slack of every path group is compared with the committed SDC read after the tree
# in the same timer, and with the flow's final timing.
# SDC_VIEW_TOLERANCE, by mode, allows for the registers that the budgets count from. The view
# takes one for all corners where the committed SDC takes the nearest at each corner alone.
# The view's come from the router's timer, which counts every register into a clock's mean
# arrival, as sign-off does. The plain timer, with the kit's Liberty, passes no rising edge
# through a clock gate whose test enable is held at 1, so in shift mode its reading of the
# committed SDC leaves the gated registers out of the mean: on the base layout at SS that mean
# was 331.4 ps against 326.8 ps over all registers.
# SDC_VIEW_FLOW_TOLERANCE allows for the two timers' reading of a reference pin. The plain
# timer credits a port path with the derate spread (10%) of the clock path that the reference
# register shares with the other register, and the router's timer does not: up to 80 ps on the
# 800 ps insertion that the clock report allows axi_clk.
SDC_VIEW_TOLERANCE ?= func 3 shift 10
SDC_VIEW_FLOW_TOLERANCE ?= 80
SDC_CHECK_ENV = CHECK_TOP=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) \
  CHECK_TOLERANCE='$(SDC_VIEW_TOLERANCE)' CHECK_FLOW_TOLERANCE=$(SDC_VIEW_FLOW_TOLERANCE)

# Time the committed SDC after the tree: shell variables mode, corner, stage and figures
define sdc_reference_figures
rm -f $$figures; \
$(SDC_CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$$stage/$(DESIGN_NAME).v \
  CHECK_SPEF=$$stage/$(DESIGN_NAME).spef CHECK_COMMITTED_SDC=constraints/mfc_$$mode.sdc CHECK_FIGURES=$$figures \
  $(TIMER) scripts/sdc_reference.tcl > $$figures.log 2>&1; \
grep -E '^(sdc_reference:|Error)' $$figures.log
endef

# Check one view alone: shell variables view, mode, corner, stage, figures and log
define check_one_sdc_view
$(SDC_CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$$stage/$(DESIGN_NAME).v \
  CHECK_SPEF=$$stage/$(DESIGN_NAME).spef CHECK_FIGURES=$$figures CHECK_SDC=$$view \
  CHECK_TIMING=$$stage/timing_$$corner.rpt $(PLAIN_TIMER) scripts/check_sdc_view.tcl > $$log 2>&1
endef

# 1 view folder, 2 final stage folder, 3 folder of the check's logs
define check_sdc_views
	@mkdir -p $(3); status=0; stage=$(2); \
	for mode in $(MODES); do \
	  for corner in $(FINAL_CORNERS); do \
	    view=$(1)/$(DESIGN_NAME)_$$mode.sdc; log=$(3)/check_$${mode}_$$corner.log; \
	    figures=$(3)/committed_$${mode}_$$corner.txt; \
	    $(sdc_reference_figures); \
	    $(check_one_sdc_view) || status=1; \
	    grep -E '^(check_sdc_view:|Error)' $$log; \
	  done; \
	done; \
	exit $$status
endef

check-sdc-view: $(VIEW_SDCS) $(FINAL_TIMING)
	$(call check_sdc_views,$(VIEW_DIR),$(FLOW_DIR)/final,$(BUILD)/sdc_view_check)

# See the check fail on the committed SDC, on views with ideal clocks or ideal budgets, and on
# a shift view whose budgets count from registers behind clock gates
# Each bad file must fail in its mode on its own fault, named after the colons.
SDC_VIEW_BAD_DIR ?= $(BUILD)/sdc_view_bad
SDC_VIEW_BAD_CASES = committed:func:plain-sdc ideal_clocks:func:propagated ideal_budgets:func:budgets-referenced \
  gated_references:shift:references-clocked

check-sdc-view-bad: $(VIEW_SDCS) $(FINAL_TIMING)
	@mkdir -p $(SDC_VIEW_BAD_DIR)
	@cp constraints/mfc_func.sdc $(SDC_VIEW_BAD_DIR)/committed.sdc
	@grep -v '^set_propagated_clock' $(VIEW_DIR)/$(DESIGN_NAME)_func.sdc > $(SDC_VIEW_BAD_DIR)/ideal_clocks.sdc
	@sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEW_DIR)/$(DESIGN_NAME)_func.sdc > $(SDC_VIEW_BAD_DIR)/ideal_budgets.sdc
	@$(FLOW_ENV) SDC_FUNC=constraints/mfc_shift.sdc INPUT_DB=$(FINAL_DB) VIEW_SPEF=$(FLOW_DIR)/final/$(DESIGN_NAME).spef \
	  VIEW_MODE=shift VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_SDC=$(SDC_VIEW_BAD_DIR)/gated_references.sdc VIEW_REFERENCES=gated \
	  VIEW_ARRIVALS='$(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/final/view_arrivals_shift_$(corner).txt)' \
	  $(LAYOUT) -exit -no_init flow/view_sdc.tcl > $(SDC_VIEW_BAD_DIR)/gated_references_view.log 2>&1 \
	  || { tail -20 $(SDC_VIEW_BAD_DIR)/gated_references_view.log; exit 1; }
	@grep '^view_sdc:' $(SDC_VIEW_BAD_DIR)/gated_references_view.log
	@status=0; stage=$(FLOW_DIR)/final; corner=SS; \
	for mode in $(MODES); do \
	  figures=$(SDC_VIEW_BAD_DIR)/committed_$${mode}_SS.txt; \
	  $(sdc_reference_figures); \
	done; \
	for item in $(SDC_VIEW_BAD_CASES); do \
	  IFS=: read case mode fault <<< "$$item"; \
	  view=$(SDC_VIEW_BAD_DIR)/$$case.sdc; log=$(SDC_VIEW_BAD_DIR)/$$case.log; \
	  figures=$(SDC_VIEW_BAD_DIR)/committed_$${mode}_SS.txt; \
	  $(check_one_sdc_view); \
	  grep -E '^(check_sdc_view: FAIL|Error)' $$log; \
	  if grep -q "^check_sdc_view: FAIL $$mode SS $$fault:" $$log; then \
	    echo "check-sdc-view-bad: $$case.sdc failed on $$fault as expected"; \
	  else \
	    echo "check-sdc-view-bad: the check did not fail $$case.sdc on $$fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# Draw the routed layout
FINAL_PICTURE ?= $(FLOW_DIR)/final/$(DESIGN_NAME).png

$(FINAL_PICTURE): $(FINAL_DB) flow/picture_final.tcl
	@$(FLOW_ENV) DEF_FILE=$(FLOW_DIR)/final/$(DESIGN_NAME).def IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init flow/picture_final.tcl > $(FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final/picture.log; exit 1; }
	@echo "flow: picture in $@"

flow-picture-final: $(FINAL_PICTURE)

# Hold the routed layout to its constraints, macros, supplies, wires and slack
# Each corner is judged in a session of its own, every corner even when another misses, and
# its report is kept only when the session judged every item, so that a crash leaves none.
# Every item names the revision, as in layout-slack/base/setup/func/SS.
# 1 report folder, 2 layout database, 3 parasitics, 4 router report, 5 revision, 6 constraints,
# 7 corners
define layout_reports
status=0; \
for corner in $(7); do \
  report=$(1)/layout_$$corner.rpt; \
  rm -f $$report; \
  $(FLOW_ENV) INPUT_DB=$(2) CHECK_SPEF=$(3) CHECK_DRC=$(4) CHECK_REVISION=$(5) SDC_FUNC=$(6) CHECK_OUT=$(1) \
    CHECK_CORNER=$$corner $(LAYOUT) -exit -no_init scripts/check_layout.tcl > $$report.log 2>&1; \
  grep '^check_layout:' $$report.log; \
  if grep -qE '^check_layout: [0-9]+ passed, [0-9]+ failed$$' $$report.log; then \
    grep -E '^check_layout: (PASS|FAIL) ' $$report.log > $$report; \
  else \
    tail -20 $$report.log; echo "check-layout: the check at $$corner did not finish"; status=1; \
  fi; \
done; \
exit $$status
endef

# Fail on every item that misses; only CI judges an item against the pending rows
# 1 report folder, 2 corners
define layout_verdicts
for corner in $(2); do \
  test -f $(1)/layout_$$corner.rpt || { echo "check-layout: no report at $$corner"; exit 1; }; \
done; \
if grep -H '^check_layout: FAIL' $(foreach corner,$(2),$(1)/layout_$(corner).rpt); then exit 1; fi; \
echo "check-layout: every item passed at $(2)"
endef

layout-reports: $(FINAL_DB)
	@$(call layout_reports,$(FLOW_DIR)/final,$(FINAL_DB),$(FLOW_DIR)/final/$(DESIGN_NAME).spef,$(FLOW_DIR)/repair/drc.rpt,base,$(FLOW_SDC),$(FINAL_CORNERS))

check-layout: layout-reports
	@$(call layout_verdicts,$(FLOW_DIR)/final,$(FINAL_CORNERS))

# See the layout check fail the base layout at SS on a setup miss, and on that item alone
# The case's constraints are the committed ones with 200 ps more setup uncertainty on core_clk.
LAYOUT_BAD_DIR = $(FLOW_DIR)/layout_bad

check-layout-bad: $(FINAL_DB)
	@mkdir -p $(LAYOUT_BAD_DIR)
	@$(call layout_reports,$(LAYOUT_BAD_DIR),$(FINAL_DB),$(FLOW_DIR)/final/$(DESIGN_NAME).spef,$(FLOW_DIR)/repair/drc.rpt,base,tests/cases/layout_slack_bad/func.sdc,SS)
	@grep -q '^check_layout: FAIL layout-slack/base/setup/func/SS: ' $(LAYOUT_BAD_DIR)/layout_SS.rpt && \
	  [ "$$(grep -c '^check_layout: FAIL ' $(LAYOUT_BAD_DIR)/layout_SS.rpt)" -eq 1 ] || \
	  { echo "check-layout-bad: the check did not fail setup at SS alone"; exit 1; }
	@if ( $(call layout_verdicts,$(LAYOUT_BAD_DIR),SS) ); then \
	  echo "check-layout-bad: the check passed a layout that misses setup"; exit 1; \
	else echo "check-layout-bad: failed as expected on setup at SS"; fi

# Report skew and insertion delay of each clock over its registers and register files
CLOCK_LIMITS ?= core_clk:40:450 axi_clk:40:800
CLOCK_CORNERS ?= SS FF

# Write the clock report of each corner, every corner even when another misses
# A report is kept only when its session judged every item, so that a crash leaves none.
# 1 report folder, 2 layout, 3 parasitics or empty, 4 constraints, 5 limits
define clock_reports
status=0; \
for corner in $(CLOCK_CORNERS); do \
  report=$(1)/clock_$$corner.rpt; \
  rm -f $$report; \
  $(FLOW_ENV) CLOCK_LAYOUT=$(2) CLOCK_CORNER=$$corner $(if $(3),CLOCK_SPEF=$(3)) CLOCK_SDC=$(4) CLOCK_LIMITS='$(5)' \
    $(LAYOUT) -exit -no_init scripts/clock_report.tcl > $$report.log 2>&1; \
  grep '^clock_report:' $$report.log; \
  if grep -qE '^clock_report: (every clock within its limits|[0-9]+ checks over their limits)$$' $$report.log; then \
    grep '^clock_report:' $$report.log > $$report; \
  else \
    tail -20 $$report.log; echo "clock-report: the report at $$corner did not finish"; status=1; \
  fi; \
done; \
exit $$status
endef

# Hold every item of the clock reports to its limit
# 1 report folder
define clock_verdicts
for corner in $(CLOCK_CORNERS); do \
  test -f $(1)/clock_$$corner.rpt || { echo "clock-report: no report at $$corner"; exit 1; }; \
done; \
if grep -H '^clock_report: FAIL' $(foreach corner,$(CLOCK_CORNERS),$(1)/clock_$(corner).rpt); then exit 1; fi; \
echo "clock-report: every item within its limit at $(CLOCK_CORNERS)"
endef

clock-reports: $(FINAL_DB)
	@$(call clock_reports,$(FLOW_DIR)/final,$(FLOW_DIR)/final/$(DESIGN_NAME).def,$(FLOW_DIR)/final/$(DESIGN_NAME).spef,$(FLOW_SDC),$(CLOCK_LIMITS))

clock-report: clock-reports
	@$(call clock_verdicts,$(FLOW_DIR)/final)

# Clock-pin slew of every register at TT, in ps, the sign-off limit for ASAP7
CLOCK_PIN_SLEW ?= 60

# Hold the clock pins of every register to the slew limit at TT
clock-slew: $(FINAL_DB)
	@$(FLOW_ENV) CLOCK_LAYOUT=$(FLOW_DIR)/final/$(DESIGN_NAME).def CLOCK_CORNER=TT CLOCK_PIN_SLEW=$(CLOCK_PIN_SLEW) \
	  CLOCK_SPEF=$(FLOW_DIR)/final/$(DESIGN_NAME).spef CLOCK_SDC=$(FLOW_SDC) CLOCK_LIMITS='' \
	  $(LAYOUT) -exit -no_init scripts/clock_report.tcl | grep '^clock_report:'

# See the clock report fail on a tree with a long branch, one item at a time at each corner
# The branch misses the first limits by its skew alone and the second by its insertion delay alone.
CLOCK_BAD_CASE = tests/cases/clock_report_bad
CLOCK_BAD_DIR = $(FLOW_DIR)/clock_bad

clock-report-bad:
	@mkdir -p $(CLOCK_BAD_DIR)/skew $(CLOCK_BAD_DIR)/insertion
	@$(call clock_reports,$(CLOCK_BAD_DIR)/skew,$(CLOCK_BAD_CASE)/layout.def,,$(CLOCK_BAD_CASE)/clock.sdc,core_clk:30:400)
	@$(call clock_reports,$(CLOCK_BAD_DIR)/insertion,$(CLOCK_BAD_CASE)/layout.def,,$(CLOCK_BAD_CASE)/clock.sdc,core_clk:400:100)
	@for corner in $(CLOCK_CORNERS); do \
	  grep -q '^clock_report: FAIL core_clk skew ' $(CLOCK_BAD_DIR)/skew/clock_$$corner.rpt && \
	  grep -q '^clock_report: PASS core_clk insertion delay ' $(CLOCK_BAD_DIR)/skew/clock_$$corner.rpt && \
	  grep -q '^clock_report: PASS core_clk skew ' $(CLOCK_BAD_DIR)/insertion/clock_$$corner.rpt && \
	  grep -q '^clock_report: FAIL core_clk insertion delay ' $(CLOCK_BAD_DIR)/insertion/clock_$$corner.rpt || \
	  { echo "clock-report-bad: the report at $$corner did not fail the broken item alone"; exit 1; }; \
	done
	@if ( $(call clock_verdicts,$(CLOCK_BAD_DIR)/skew) ); then \
	  echo "clock-report-bad: the report passed a bad tree"; exit 1; \
	else echo "clock-report-bad: failed as expected, item by item at $(CLOCK_CORNERS)"; fi
	@if $(FLOW_ENV) CLOCK_LAYOUT=tests/cases/clock_slew_bad/layout.def CLOCK_CORNER=TT CLOCK_PIN_SLEW=$(CLOCK_PIN_SLEW) \
	  CLOCK_SDC=tests/cases/clock_slew_bad/clock.sdc CLOCK_LIMITS='' \
	  $(LAYOUT) -exit -no_init scripts/clock_report.tcl | grep '^clock_report:'; then \
	  echo "clock-report-bad: the slew check passed flops on a weak driver"; exit 1; \
	else echo "clock-report-bad: the slew check failed as expected"; fi

.PHONY: FORCE flow-final-timing flow-floorplan flow-power flow-place flow-cts flow-route flow-repair flow-final flow-gds flow-picture-final views check-sdc-view check-sdc-view-bad layout-reports check-layout check-layout-bad clock-reports clock-report clock-slew clock-report-bad flow-picture check-floorplan check-floorplan-bad
FORCE:
