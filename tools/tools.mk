# Tool commands of the flow. Only this folder names the tools; the Makefile uses the variables
# and recipes below.

SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE   := /usr/local/bin/laypnr
PROVE_EXE := /usr/local/bin/eqcheck

# Slow-corner libraries of the three threshold voltages, and the SRAM's view last
KIT_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib,$(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
             $(KIT_LIBS)/fakeregfile_128x64.lib

# Every tool that the flow and the sign-off call must be installed
.PHONY: tools
tools:
	@for exe in $(SYNTH_EXE) $(PNR_EXE) $(PROVE_EXE) $(SIM_EXE); do \
	  test -x $$exe || { echo "missing tool: $$exe"; exit 1; }; \
	done
	@for name in signoff openroad verilator; do \
	  command -v $$name >/dev/null || { echo "missing tool: $$name"; exit 1; }; \
	done
	@echo "tools: all present"

# Place and route, with OpenROAD's command line
PNR := $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Tree builder options of laypnr, which the flow adds to CTS_ARGS. Without a skew bound the
# builder spends skew on timing, and the SRAM clock step walks trees of buffers alone.
export CTE_TREE_OPTIONS := -max_skew 60 -no_inverters

# Setup repair of the post-route ECO: laypnr's repair otherwise resizes every cell for area and
# slack together before detailed routing, and this keeps it to the cells of failing paths.
export CTE_ECO_SETUP_OPTIONS := -few_cells

# Wiring check of the ECO route stage, which the flow's commands do not offer
export CTE_ECO_WIRING_CHECK := $(abspath tools/eco_wiring.tcl)

# Synthesis: $(call synthesize,OUTPUT_FOLDER)
define synthesize
	@echo "synthesis: $(SYNTH_EXE) tools/synth.tcl, log in $(1)/synth.log"
	@SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl $(1) $(FLOW_SDC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
endef

# Equivalence of a netlist with the RTL: $(call prove,RUN_FOLDER,NETLIST,STAGES_FOLDER)
# The checker refuses symbolic links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs leave the reference here and the
# netlist before it comes, and scan_en is held at 0.
define prove
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: reference from the RTL, proof in $(1)"
	@$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@cp $(2) $(1)/in/net.v
	@cp -r $(3) $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cap_clk, cfg_clk, scan_clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: proof.log"; } > $(1)/job.yaml
	@cd $(1) && $(PROVE_EXE) --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log || tail -5 run.log; \
	  echo "equivalence: exit $$status"; test $$status -eq 0
endef

comma := ,
space := $(empty) $(empty)

tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(PROVE_EXE) --version
.PHONY: tool-versions
