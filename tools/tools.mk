# Tool commands and their thread counts

# Synthesis
SYNTH_THREADS := $(THREADS)
SYNTH := gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Placement and routing
PNR_THREADS ?= $(THREADS)
PNR := laypnr -threads $(PNR_THREADS) -no_splash
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
LAYOUT := $(PNR)

# Pictures of a layout
LAYOUT_VIEWER := openroad -threads $(PNR_THREADS) -no_splash

# Simulation
SIM_THREADS := $(THREADS)
SIM := poppy sim --threads $(SIM_THREADS)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Equivalence
EQUIV_THREADS := $(THREADS)
EQUIV := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Static timing and sign-off
TIMER := openroad -threads $(THREADS) -no_splash -exit
PLAIN_TIMER := sta -threads $(THREADS) -no_splash -exit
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

# Resynthesize the gates of the late change's functional patch as one cone
# The patch script writes the cone and reads back the netlist; the layout bars are passed in.
ECO_CONE_SCRIPT := tools/cone.tcl
ECO_CONE_SYNTH := SYNTH_THREADS=1 $(SYNTH) $(ECO_CONE_SCRIPT)

# Time the synthesized netlist in each mode
define synth_timing_rule
$(BUILD)/sta/synth_$(1).rpt: $$(call content_key,synth_timing_$(1),$(SYNTH_KEY) constraints/mfc_$(1).sdc scripts/synth_timing.tcl,) | $(BUILD)/synth/mfc.v
	@mkdir -p $$(@D)
	TIMING_NETLIST=$(BUILD)/synth/mfc.v TIMING_SDC=constraints/mfc_$(1).sdc TIMING_REPORT=$$@ \
	    $(TIMER) scripts/synth_timing.tcl 2>&1 | grep -v 'timing group from output port' | tee $$(@D)/synth_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call synth_timing_rule,$(mode))))

# Prove the synthesized netlist equal to the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs
# in the real build folder with its inputs one level below. Where the reference holds
# unknown values (reads past the end of an array), an x of the RTL may match any value.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(LIB_DIR)/$(macro).lib)
EQUIV_SOURCES := rtl/mfc_pkg.sv $(filter-out rtl/mfc_pkg.sv,$(RTL_FILES))
comma := ,
empty :=
space := $(empty) $(empty)

$(BUILD)/equiv/synth.pass: $(call content_key,equiv_synth,$(SYNTH_KEY),$(EQUIV_VERSION)) | $(BUILD)/synth/mfc.v
	rm -f $@
	dir=$$(realpath -m $(BUILD))/equiv/synth && rm -rf $$dir && mkdir -p $$dir/in && \
	$(SYNTH) ref --top mfc -G LINE_TRACKERS=$(LINE_TRACKERS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    -o $$dir/in/ref.v --findings $$dir/in/findings.txt $(EQUIV_SOURCES) && \
	cp $(BUILD)/synth/mfc.v $$dir/in/net.v && cp -r $(BUILD)/synth/stages $$dir/in/stages && \
	golden_x=free && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt; then golden_x=dont_care; fi && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: mfc"; \
	  echo "verilog_design2_top: mfc"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "hints: [in/stages]"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $$dir/job.yaml && \
	cd $$dir && $(EQUIV) --config job.yaml
	touch $@

# Run the checker in the job's folder and keep its verdict there
# Make ends with the same status for a netlist that differs and for a run without an
# answer, so the checker's exit status is kept as a word: equivalent, not-equivalent,
# inconclusive or error.
EQUIV_RUN = { status=0; $(EQUIV) --config job.yaml || status=$$?; \
    case $$status in 0) verdict=equivalent;; 1) verdict=not-equivalent;; 2) verdict=inconclusive;; *) verdict=error;; esac; \
    echo $$verdict > verdict; echo "equivalence: $$verdict (exit $$status)"; exit $$status; }

# Prove the final netlist of the layout equal to the RTL
# The layout adds scan, buffers and physical cells. Fill and tap cells carry no logic and
# are left out of the copy; scan_out becomes an inner net of the copy and is taken off the
# reference, and scan_en and test_mode are held at their functional values.
FINAL_NETLIST ?= $(BUILD)/flow/final/mfc.v

.PHONY: equiv-final
equiv-final: $(BUILD)/equiv/final.pass

$(BUILD)/equiv/final.pass: $(call content_key,equiv_final,$(SYNTH_KEY) $(FINAL_NETLIST),$(EQUIV_VERSION)) | $(BUILD)/synth/mfc.v
	rm -f $@
	dir=$$(realpath -m $(BUILD))/equiv/final && rm -rf $$dir && mkdir -p $$dir/in && \
	$(SYNTH) ref --top mfc -G LINE_TRACKERS=$(LINE_TRACKERS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o $$dir/in/ref.v --findings $$dir/in/findings.txt $(EQUIV_SOURCES) && \
	grep -vE '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(FINAL_NETLIST) | \
	    sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' > $$dir/in/net.v && \
	cp -r $(BUILD)/synth/stages $$dir/in/stages && \
	golden_x=free && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt; then golden_x=dont_care; fi && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: mfc"; \
	  echo "verilog_design2_top: mfc"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, scan_clk]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: [in/stages]"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $$dir/job.yaml && \
	cd $$dir && $(EQUIV_RUN)
	touch $@

# See the checker answer not-equivalent on a netlist with one gate changed
# The case's netlist has the and-or of its RTL built as an or-and. The verdict is kept in
# the case's folder, as for the final netlist, so that CI can judge it.
EQUIV_BAD_CASE := tests/cases/equiv_bad
EQUIV_BAD_LIBS := $(foreach group,AO OA INVBUF SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))

.PHONY: equiv-bad
equiv-bad:
	dir=$$(realpath -m $(BUILD))/equiv/bad && rm -rf $$dir && mkdir -p $$dir/in && \
	{ $(SYNTH) ref --top equiv_case $(addprefix --lib ,$(EQUIV_BAD_LIBS)) -o $$dir/in/ref.v \
	    $(EQUIV_BAD_CASE)/rtl.sv > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; exit 1; }; } && \
	cp $(EQUIV_BAD_CASE)/net.v $$dir/in/net.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: equiv_case"; \
	  echo "verilog_design2_top: equiv_case"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_BAD_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	  echo "threads: 1"; \
	  echo "budget_wall_s: 300"; } > $$dir/job.yaml && \
	cd $$dir && $(EQUIV_RUN)

# Prove the routed base netlist with the late change's patch equal to the eco netlist
# Registers are paired by name, and the patched netlist takes the eco netlist's name for a
# register that synthesis named otherwise. Scan is held off and scan_out is an inner net
# of both, as in the proof of the final netlist. make eco-patch proves each patch this way
# before it writes it; eco-patch-equiv proves the written one again.
ECO_PATCH_CHECKED ?= $(ECO_PATCH)

.PHONY: eco-patch-equiv eco-patch-prove
eco-patch-equiv: eco-patch
	$(MAKE) eco-patch-prove

eco-patch-prove:
	dir=$$(realpath -m $(BUILD))/eco/patch_equiv && rm -rf $$dir && mkdir -p $$dir/in && \
	python3 scripts/eco_patch.py --base $(ECO_PATCH_BASE) --eco $(ECO_PATCH_ECO) --routed $(ECO_PATCH_ROUTED) \
	    --check $(ECO_PATCH_CHECKED) --skip-proof --write-patched $$dir/in/patched.v && \
	grep -vE '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $$dir/in/patched.v | \
	    sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	    > $$dir/in/net.v && rm $$dir/in/patched.v && \
	sed -e 's/^\( *\)scan_out, */\1/' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	    $(ECO_PATCH_ECO) > $$dir/in/ref.v && \
	{ echo "input_paths: [in/ref.v, in/net.v]"; \
	  echo "verilog_design1_top: mfc"; \
	  echo "verilog_design2_top: mfc"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, scan_clk]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $$dir/job.yaml && \
	cd $$dir && $(EQUIV) --config job.yaml

# Prove a surviving mutant equal to the RTL
# The mutation check found no run that kills the mutant with candidate_valid stuck at 1 in
# hit_taken (mfc_atomic_unit.sv), because take implies candidate_valid through another
# instance. The mutant RTL, elaborated by the synthesis tool's reference mode, is proved
# equal to the synthesized base netlist as make equiv proves the RTL itself, so the mutant is
# equal to the RTL. As a bad input, take stuck at 1 in the same line must not be proved equal.
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof
MUTANT_LINE := assign hit_taken = candidate_valid \&\& take \&\& candidate.kind == KIND_GETLLAR;
MUTANT_SURVIVOR := assign hit_taken = take \&\& candidate.kind == KIND_GETLLAR;
MUTANT_BAD := assign hit_taken = candidate_valid \&\& candidate.kind == KIND_GETLLAR;

.PHONY: mutant-proof
mutant-proof: $(BUILD)/synth/mfc.v
	@dir=$$(realpath -m $(MUTANT_PROOF_DIR)) && rm -rf $$dir && mkdir -p $$dir && \
	for form in survivor bad; do \
	  mkdir -p $$dir/$$form/rtl $$dir/$$form/in && cp $(EQUIV_SOURCES) $$dir/$$form/rtl/ && \
	  if [ $$form = survivor ]; then line='$(MUTANT_SURVIVOR)'; else line='$(MUTANT_BAD)'; fi && \
	  sed -i "s/^\( *\)$(MUTANT_LINE)/\1$$line/" $$dir/$$form/rtl/mfc_atomic_unit.sv && \
	  if cmp -s rtl/mfc_atomic_unit.sv $$dir/$$form/rtl/mfc_atomic_unit.sv; then \
	    echo "mutant-proof: the line of the mutant is not in rtl/mfc_atomic_unit.sv"; exit 1; fi && \
	  $(SYNTH) ref --top mfc -G LINE_TRACKERS=$(LINE_TRACKERS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	      -o $$dir/$$form/in/ref.v --findings $$dir/$$form/in/findings.txt \
	      $(addprefix $$dir/$$form/,$(EQUIV_SOURCES)) > $$dir/$$form/ref.log 2>&1 || \
	      { tail -5 $$dir/$$form/ref.log; exit 1; }; \
	  cp $(BUILD)/synth/mfc.v $$dir/$$form/in/net.v && cp -r $(BUILD)/synth/stages $$dir/$$form/in/stages && \
	  golden_x=free && \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $$dir/$$form/in/findings.txt; then golden_x=dont_care; fi && \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: mfc"; \
	    echo "verilog_design2_top: mfc"; \
	    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	    echo "mode: replace"; \
	    echo "golden_x: $$golden_x"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [clk, scan_clk]"; \
	    echo "control_rule: off"; \
	    echo "hints: [in/stages]"; \
	    echo "report_json: report.json"; \
	    echo "log_file: equiv.log"; \
	    echo "threads: $(EQUIV_THREADS)"; \
	    echo "budget_wall_s: 1800"; } > $$dir/$$form/job.yaml && \
	  (cd $$dir/$$form && $(EQUIV) --config job.yaml > run.log 2>&1); \
	  echo "mutant-proof: $$form: $$(grep -o 'Verdict: [A-Z-]*' $$dir/$$form/run.log | tail -1)"; \
	done; \
	grep -q 'Verdict: EQUIVALENT' $$dir/survivor/run.log && ! grep -q 'Verdict: EQUIVALENT' $$dir/bad/run.log && \
	echo "mutant-proof: PASS, the surviving mutant is proved equal to the synthesized base and the bad form is not" || \
	{ echo "mutant-proof: FAIL"; exit 1; }
