# Late change

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile design.json constraints doc model rtl scripts sim tb tests tools
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f | sort)
ECO_TREE_KEY := $(call content_key,eco_tree,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES))

# Path values in the design description that lie in the copied tree
# A key is followed by a colon, so it never matches.
ECO_PATH_PATTERN := "((constraints|doc|model|rtl|sim|tb|tests)(/[^"]*)?)"([^:]|$$)

.PHONY: eco-tree eco-synth eco-equiv

# Copy the frozen tree and apply the patches in name order
# A patch must apply exactly, without fuzz, or the tree is not marked as built.
eco-tree: $(ECO_DIR)/tree.done

$(ECO_DIR)/tree.done: $(ECO_TREE_KEY)
	rm -f $@
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-tree: applying $$patch"; \
	    if ! patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	        echo "eco-tree: $$patch does not apply to the frozen tree"; exit 1; \
	    fi; \
	done
	sed -E 's#$(ECO_PATH_PATTERN)#"$(ECO_TREE)/\1"\4#g' $(ECO_TREE)/design.json > $(ECO_DIR)/design.json
	@cmp -s <(grep -oE '"[^"]*":' $(ECO_TREE)/design.json) <(grep -oE '"[^"]*":' $(ECO_DIR)/design.json) \
	    || { echo "eco-tree: the keys of design.json changed in the copy"; exit 1; }
	@missing=0; \
	for path in $$(grep -oE '"$(ECO_TREE)/[^"]*"' $(ECO_DIR)/design.json | tr -d '"'); do \
	    [ -e "$$path" ] || { echo "eco-tree: $$path is named in design.json but missing"; missing=1; }; \
	done; \
	exit $$missing
	@echo "eco-tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE), description in $(ECO_DIR)/design.json"
	touch $@

# Build the patched tree with the base rules
# The tree holds the frozen Makefile and tool settings, so synthesis and equivalence run
# exactly as for the base and are keyed on the content of the patched sources.
ECO_MAKE = $(MAKE) -C $(ECO_TREE) BUILD=$(abspath $(ECO_DIR))

eco-synth: eco-tree
	$(ECO_MAKE) synth

eco-equiv: eco-tree
	$(ECO_MAKE) equiv

# Layout of the eco revision on the routed base database
# The patch is computed from the two synthesized netlists and the routed one; the ECO
# script applies it, places, clocks and stitches the new flops, routes and repairs.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_DB := $(ECO_FLOW_DIR)/eco/$(DESIGN_NAME).odb
ECO_FINAL_DB := $(ECO_FLOW_DIR)/final/$(DESIGN_NAME).odb
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/final/$(DESIGN_NAME).gds
ECO_TIMING := $(foreach corner,$(FINAL_CORNERS),$(ECO_FLOW_DIR)/final/timing_$(corner).rpt)

.PHONY: eco-layout eco-final-timing

$(ECO_DB): $(call content_key,eco_layout,$(wildcard $(ECO_PATCH) $(FINAL_DB)) flow/eco.tcl flow/setup.tcl flow/scan.tcl \
    flow/report.tcl flow/settings.mk,$(REPAIR_SETTINGS)) | $(ECO_PATCH) $(FINAL_DB)
	@mkdir -p $(@D)
	@echo "eco: running the ECO on $(FINAL_DB)"
	@$(FLOW_ENV) STAGE_DIR=$(@D) INPUT_DB=$(FINAL_DB) ECO_PATCH=$(ECO_PATCH) \
	  $(LAYOUT) -exit -no_init flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; echo "eco: the ECO failed, see $(@D)/eco.log"; exit 1; }
	@grep -E '^(eco|eco_patched):' $(@D)/eco.log

$(ECO_FINAL_DB): $(ECO_DB) flow/final.tcl flow/setup.tcl flow/report.tcl
	@mkdir -p $(@D)
	@$(FLOW_ENV) STAGE_DIR=$(@D) INPUT_DB=$(ECO_DB) $(LAYOUT) -exit -no_init flow/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -30 $(@D)/final.log; echo "eco: final stage failed"; exit 1; }
	@grep -E '^final:' $(@D)/final.log

$(ECO_FLOW_DIR)/final/timing_%.rpt: $(ECO_FINAL_DB) flow/final_timing.tcl flow/setup.tcl flow/report.tcl
	@$(FLOW_ENV) STAGE_DIR=$(@D) INPUT_DB=$(ECO_FINAL_DB) TIMING_CORNER=$* TIMING_REPORT=$@.new \
	  TIMING_SPEF=$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).spef \
	  $(LAYOUT) -exit -no_init flow/final_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; echo "eco: final timing at $* failed"; exit 1; }
	@mv $@.new $@
	@grep -E '^final_$*:' $(@D)/timing_$*.log

$(ECO_FINAL_GDS): $(ECO_FINAL_DB) flow/gds.py
	@$(STREAM) -rd def_file=$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd design=$(DESIGN_NAME) -r flow/gds.py > $(ECO_FLOW_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/final/gds.log; rm -f $@; echo "eco: gds failed"; exit 1; }
	@grep '^gds:' $(ECO_FLOW_DIR)/final/gds.log

eco-final-timing: $(ECO_TIMING)

eco-layout: $(ECO_FINAL_GDS) $(ECO_TIMING)

# Hand-off views of the eco revision, as for the base
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_SDC = $(ECO_VIEW_DIR)/$(DESIGN_NAME)_model.sdc
ECO_VIEW_SDCS = $(foreach mode,$(MODES),$(ECO_VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc)
$(foreach mode,$(MODES),$(eval $(call sdc_view_rule,$(ECO_VIEW_DIR),$(ECO_FLOW_DIR)/final,$(mode))))

.PHONY: eco-views eco-check-sdc-view
eco-views: $(ECO_FINAL_GDS) $(ECO_FINAL_DB) $(ECO_VIEW_SDCS)
	@mkdir -p $(ECO_VIEW_DIR)
	@grep -v '^ *set_driving_cell' $(FLOW_SDC) > $(ECO_VIEW_SDC)
	@$(foreach corner,$(VIEW_CORNERS),$(FLOW_ENV) SDC_FUNC=$(ECO_VIEW_SDC) INPUT_DB=$(ECO_FINAL_DB) VIEW_DIR=$(ECO_VIEW_DIR) \
	  VIEW_CORNER=$(corner) $(if $(filter SS,$(corner)),VIEW_ABSTRACT=1) $(LAYOUT) -exit -no_init flow/views.tcl \
	  > $(ECO_VIEW_DIR)/views_$(corner).log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/views_$(corner).log; exit 1; }; \
	  grep '^views:' $(ECO_VIEW_DIR)/views_$(corner).log;)
	@cp $(ECO_FINAL_GDS) $(ECO_FLOW_DIR)/final/$(DESIGN_NAME).v $(ECO_VIEW_DIR)/
	@rm $(ECO_VIEW_SDC)
	@ls $(ECO_VIEW_DIR)

# Load each constraints view of the eco revision alone, as check-sdc-view does for the base
eco-check-sdc-view: $(ECO_VIEW_SDCS) $(ECO_TIMING)
	$(call check_sdc_views,$(ECO_VIEW_DIR),$(ECO_FLOW_DIR)/final,$(ECO_DIR)/sdc_view_check)

# Functional patch of the late change
# The patch is computed from the two synthesized netlists and the routed one, so it is keyed
# on their content and on the script. It needs make synth, eco-synth and the base layout.
# Its added gates are copied as the eco synthesis built them, for its clock: built again
# as one cone for area, they came out fewer but deeper, and the ECO layout missed setup
# by more.
ECO_PATCH_BASE ?= $(BUILD)/synth/mfc.v
ECO_PATCH_ECO ?= $(ECO_DIR)/synth/mfc.v
ECO_PATCH_ROUTED ?= $(FINAL_NETLIST)
ECO_PATCH_INPUTS = $(ECO_PATCH_BASE) $(ECO_PATCH_ECO) $(ECO_PATCH_ROUTED)

# Cut the routed logic at the signals that the eco RTL keeps as nets
# The loads of each routed net that carries a cut's base function move to a copy of the
# cut's eco logic. Each cut takes a retried snoop out by a term that registers decide, one
# gate after the base function, so the late compares of the snooped line gain one gate.
ECO_CUTS := ^u_atomic_unit/(snoop_match|get_snooped|put_snooped|reservation_write|fill_victim)\[|^u_atomic_unit/fill_ready$$
ECO_PATCH_ARGS = --match cut --cuts '$(ECO_CUTS)' \
    --workers $(THREADS) --skip-proof

# The patch is proved by the equivalence checker, with registers paired, before it is kept
# The solver proofs of every endpoint that the patch reaches did not end in hours.
ECO_PATCH_UNPROVED := $(ECO_DIR)/patch.unproved.tcl

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(call content_key,eco_patch,$(wildcard $(ECO_PATCH_INPUTS)) scripts/eco_patch.py $(ECO_CONE_SCRIPT),\
    $(ECO_PATCH_INPUTS) $(DONT_USE_CELLS) $(SYNTH_VERSION) $(ECO_CUTS))
	@for netlist in $(ECO_PATCH_INPUTS); do \
	    [ -f $$netlist ] || { echo "eco-patch: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	CONE_DONT_USE="$(DONT_USE_CELLS)" python3 scripts/eco_patch.py --base $(ECO_PATCH_BASE) \
	    --eco $(ECO_PATCH_ECO) --routed $(ECO_PATCH_ROUTED) \
	    $(ECO_PATCH_ARGS) --out $(ECO_PATCH_UNPROVED) --self-test 2>&1 | tee $(@D)/patch.log
	$(MAKE) eco-patch-prove ECO_PATCH_CHECKED=$(ECO_PATCH_UNPROVED) 2>&1 | tee $(@D)/patch_equiv.log
	mv $(ECO_PATCH_UNPROVED) $@

# Prove the ECO's routed netlist equal to the patched RTL, as equiv-final does for the base
.PHONY: eco-equiv-final
eco-equiv-final: eco-tree
	$(ECO_MAKE) equiv-final FINAL_NETLIST=$(abspath $(ECO_FLOW_DIR)/final/$(DESIGN_NAME).v)

# Shift through every chain of the ECO's routed netlist, the inserted flops included
.PHONY: eco-scan-shift
eco-scan-shift:
	$(MAKE) scan-shift FINAL_NETLIST=$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).v SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift

# Own checks of the eco revision, as own-checks makes them for the base
# The frozen tree's four-state run and internal-checker bench runs are made in the patched tree.
# The eco bench binds a second checker, which holds the window line's tag to the reserved
# line while the window is live, and lock_window is added to the runs that it watches.
ECO_RTL_CHECKS := RTL_CHECK_RUNS="lock_line hazards random lock_window" RTL_CHECK_REPORTS="cancel.branch window.tag"

.PHONY: eco-layout-reports eco-check-layout eco-clock-reports eco-clock-report eco-own-checks eco-rtl-checks
eco-layout-reports: $(ECO_FINAL_DB)
	@$(call layout_reports,$(ECO_FLOW_DIR)/final,$(ECO_FINAL_DB),$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).spef,$(ECO_FLOW_DIR)/eco/drc.rpt,eco,$(FLOW_SDC),$(FINAL_CORNERS))

eco-check-layout: eco-layout-reports
	@$(call layout_verdicts,$(ECO_FLOW_DIR)/final,$(FINAL_CORNERS))

eco-clock-reports: $(ECO_FINAL_DB)
	@$(call clock_reports,$(ECO_FLOW_DIR)/final,$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).def,$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).spef,$(FLOW_SDC),$(CLOCK_LIMITS))

# Judge the slew at TT even when an item of the SS or FF report misses
eco-clock-report: eco-clock-reports
	@status=0; \
	( $(call clock_verdicts,$(ECO_FLOW_DIR)/final) ) || status=1; \
	$(FLOW_ENV) CLOCK_LAYOUT=$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).def CLOCK_CORNER=TT CLOCK_PIN_SLEW=$(CLOCK_PIN_SLEW) \
	  CLOCK_SPEF=$(ECO_FLOW_DIR)/final/$(DESIGN_NAME).spef CLOCK_SDC=$(FLOW_SDC) CLOCK_LIMITS='' \
	  $(LAYOUT) -exit -no_init scripts/clock_report.tcl | grep '^clock_report:' || status=1; \
	exit $$status

eco-rtl-checks: eco-tree
	$(ECO_MAKE) rtl-checks $(ECO_RTL_CHECKS)

eco-own-checks: eco-tree
	status=0; \
	$(ECO_MAKE) four-state || status=1; \
	$(ECO_MAKE) rtl-checks $(ECO_RTL_CHECKS) || status=1; \
	$(MAKE) eco-check-layout || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	$(MAKE) eco-check-sdc-view || status=1; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) eco-equiv-final || status=1; \
	tclsh scripts/check_vt.tcl $(ECO_FLOW_DIR)/final/$(DESIGN_NAME).def || status=1; \
	exit $$status
