# alfreton_cte: synthesis and layout through global placement, and the checks that CI runs on them

THREADS   := 8
TOP       := alfreton_cte
FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := place

include tools/tools.mk
include scripts/checks.mk

RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC       ?= constraints/flow.sdc
SDC_FILES      := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

BUILD    := build/flow
SYNTH    := build/synth
NETLIST  := $(SYNTH)/$(TOP).v
WORK     := $(abspath $(BUILD))
RESULTS  := $(WORK)/results/asap7/$(TOP)/base
SUMS     := $(BUILD)/sums
KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT)/lef/fakeregfile_128x64.lef

FLOORPLAN_DEF := $(RESULTS)/2_floorplan.def
PLACED_ODB    := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF    := $(RESULTS)/3_3_place_gp.def
CTS_DEF       := $(RESULTS)/4_cts.def
GRT_DEF       := $(RESULTS)/5_1_grt.def
ROUTE_DEF     := $(RESULTS)/5_route.def
FINAL_DEF     := $(RESULTS)/6_final.def
FINAL_GDS     := $(RESULTS)/6_final.gds

# The platform sets its own list of cells that repairs may not use, so the whole list goes on
# the command line. Flops without a scan twin stay out, as in synthesis.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
        WORK_HOME=$(WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
        CTE_NETLIST=$(abspath $(NETLIST)) CTE_SDC=$(WORK)/flow.sdc

FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl \
                     flow/macros.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_SCRIPTS     := flow/config.mk flow/scan_stitch.tcl flow/write_def.tcl
CTS_SCRIPTS       := flow/config.mk tools/tools.mk flow/clock_entry.tcl flow/cts_setup.tcl flow/cts_repair.tcl flow/hold_repair.tcl flow/write_def.tcl
GRT_SCRIPTS       := flow/config.mk flow/grt_setup.tcl flow/hold_repair.tcl flow/write_def.tcl
ROUTE_SCRIPTS     := flow/config.mk flow/sram_pin_access.tcl flow/write_def.tcl
FINAL_SCRIPTS     := flow/config.mk flow/final_setup.tcl

.PHONY: ci function model synth floorplan place timing check-flow check-floorplan equivalence early pins picture bad-cases \
        cts grt route final signoff signoff-timing hand-off clean FORCE

ci:
	tclsh flow/ci.tcl

# Design, testbench and mutants on the RTL
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# A stage reruns when the checksum of its inputs changes, whatever their dates.
define checksum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Synthesis, with SLVT held to 35% of the cells
synth: $(NETLIST)

$(SUMS)/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(checksum)

$(NETLIST): $(SUMS)/synth
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH))
	@awk '$$1 ~ /_ASAP7_75t_[A-Z]+$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "SLVT: %d of %d cells (%.1f%%)\n", slvt, cells, 100 * slvt / cells; exit (cells == 0 || 100 * slvt > 35 * cells) }' $@

# Floorplan: outline, pins, scan flops, SRAMs, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(SUMS)/floorplan: $(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) FORCE
	$(checksum)

# The flow copies its SDC to another folder, so it gets one that sources ours by its full path.
$(FLOORPLAN_DEF): $(SUMS)/floorplan
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	@mkdir -p $(WORK) && echo "source $(abspath $(FLOW_SDC))" > $(WORK)/flow.sdc
	@echo "floorplan: log in $(BUILD)/floorplan.log and $(WORK)/logs"
	@{ $(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	  && ODB=$(RESULTS)/2_1_floorplan.odb DEF=$(RESULTS)/2_1_floorplan.def $(PNR) flow/write_def.tcl \
	  && ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR) flow/write_def.tcl; } > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	@grep -E '^(Outline:|Placed [0-9]+ pins|Scan swap:|Macros:)' $(BUILD)/floorplan.log

# Placement: a first placement for the scan chains, then timing-driven global placement
place: $(PLACED_DEF) $(BUILD)/timing.rpt check-flow

$(SUMS)/place: $(FLOORPLAN_DEF) $(PLACE_SCRIPTS) FORCE
	$(checksum)

$(PLACED_DEF): $(SUMS)/place
	rm -f $(RESULTS)/3_*
	@echo "placement: log in $(BUILD)/place.log and $(WORK)/logs"
	@{ $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  && ODB=$(PLACED_ODB) DEF=$@ NETLIST=$(RESULTS)/3_3_place_gp.v $(PNR) flow/write_def.tcl; } > $(BUILD)/place.log 2>&1 \
	  || { tail -30 $(BUILD)/place.log; exit 1; }
	@grep -E '^Scan stitch:|GPL-101[49]' $(BUILD)/place.log

# DEF of each saved stage: $(call stage_defs,STAGES)
stage_defs = for stage in $(1); do ODB=$(RESULTS)/$$stage.odb DEF=$(RESULTS)/$$stage.def $(PNR) flow/write_def.tcl || exit 1; done

# Clock trees: legalization with the clock muxes at their pins, the trees, then timing repair
# against constraints read again on the built trees
cts: $(CTS_DEF)

$(SUMS)/cts: $(PLACED_DEF) $(SDC_FILES) $(CTS_SCRIPTS) FORCE
	$(checksum)

$(CTS_DEF): $(SUMS)/cts
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/4_*
	@echo "clock trees: log in $(BUILD)/cts.log and $(WORK)/logs"
	@{ $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts \
	  && $(call stage_defs,3_4_place_resized 3_5_place_dp 4_cts); } > $(BUILD)/cts.log 2>&1 \
	  || { tail -30 $(BUILD)/cts.log; exit 1; }
	@grep -E '^(Clock entry|CTS setup|CTS repair):' $(BUILD)/cts.log

# Routing: global route with its repairs, then detailed route and filler cells
route: $(ROUTE_DEF)
grt: $(GRT_DEF)

$(SUMS)/grt: $(CTS_DEF) $(GRT_SCRIPTS) FORCE
	$(checksum)

$(GRT_DEF): $(SUMS)/grt
	rm -f $(RESULTS)/5_*
	@echo "global route: log in $(BUILD)/grt.log and $(WORK)/logs"
	@{ $(ORFS) do-5_1_grt && $(call stage_defs,5_1_grt); } > $(BUILD)/grt.log 2>&1 \
	  || { tail -30 $(BUILD)/grt.log; exit 1; }
	@grep -E 'GRT-0096|Total +[0-9]+ +[0-9]+' $(BUILD)/grt.log | tail -2

$(SUMS)/route: $(GRT_DEF) $(ROUTE_SCRIPTS) FORCE
	$(checksum)

$(ROUTE_DEF): $(SUMS)/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	@echo "detailed route: log in $(BUILD)/route.log and $(WORK)/logs"
	@{ $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  && $(call stage_defs,5_2_route 5_route); } > $(BUILD)/route.log 2>&1 \
	  || { tail -30 $(BUILD)/route.log; exit 1; }
	@grep -E 'DRT-0199|Total wire length =' $(BUILD)/route.log | tail -2

# Final database, DEF, netlist and SPEF, and the GDS merged with the platform's cells
final: $(FINAL_GDS)

$(SUMS)/final: $(ROUTE_DEF) $(FINAL_SCRIPTS) FORCE
	$(checksum)

$(FINAL_GDS): $(SUMS)/final
	rm -f $(RESULTS)/6_*
	@echo "final: log in $(BUILD)/final.log and $(WORK)/logs"
	@{ $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; } > $(BUILD)/final.log 2>&1 \
	  || { tail -30 $(BUILD)/final.log; exit 1; }
	@ls -l $(FINAL_DEF) $@

# The whole sign-off of the final layout, then the own checks; each runs whatever the other gives
SIGNOFF_OUT  ?= build/signoff
SIGNOFF_VARS  = -D synth=$(SYNTH) -D results=$(RESULTS)
SIGNOFF_ARGS ?=

signoff: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Slack, limits and clocks between layouts
signoff-timing: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_VARS) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing

# Hand-off views. Each corner's Liberty comes from a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The ports' driving cell leaves the
# constraints for these views, or it would count in every arc of the model.
HANDOFF         ?= build/handoff
HANDOFF_CORNERS := SS TT FF

hand-off: $(FINAL_GDS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF)/views/constraints
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(TOP).spef
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp flow/pin_order.txt $(HANDOFF)/
	for file in constraints/*.sdc; do sed '/^set_driving_cell/d' $$file > $(HANDOFF)/views/$$file; done
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(abspath $(HANDOFF)/views/constraints/func.sdc) \
	  LIBS='$(call corner_libs,$(corner))' LIBRARY=$(TOP)_$(corner) LIBERTY=$(HANDOFF)/$(TOP)_$(corner).lib \
	  $(if $(filter SS,$(corner)),LEF=$(HANDOFF)/$(TOP).lef) \
	  $(PNR) flow/handoff_views.tcl > $(HANDOFF)/views/$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF)/views/$(corner).log; exit 1; };)
	@ls $(HANDOFF)

# Placed timing at the slow corner: WNS, TNS and the worst paths
timing: $(BUILD)/timing.rpt

$(BUILD)/timing.rpt: $(PLACED_DEF) $(SDC_FILES) flow/report_timing.tcl
	@ODB=$(PLACED_ODB) SDC=$(abspath $(FLOW_SDC)) LIBS='$(SLOW_LIBS)' REPORT=$@ \
	  $(PNR) flow/report_timing.tcl > $(BUILD)/timing.log 2>&1 || { tail $(BUILD)/timing.log; exit 1; }
	@tail -3 $@

# The flow fails on unmatched constraints, unconstrained endpoints, illegal macros and open supplies.
check-flow: $(PLACED_DEF)
	@ODB=$(PLACED_ODB) SDC=$(abspath $(FLOW_SDC)) LIBS='$(SLOW_LIBS)' $(PNR) flow/checks.tcl > $(BUILD)/checks.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|Flow checks)' $(BUILD)/checks.log || tail $(BUILD)/checks.log; exit $$status

CHECK_FLOORPLAN = LEFS='$(KIT_LEFS)' CONFIG=flow/config.mk PIN_ORDER=flow/pin_order.txt \
                  openroad -exit -no_init flow/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	@FLOORPLAN_DEF=$(RESULTS)/2_1_floorplan.def PLACED_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN) > $(BUILD)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(floorplan|placed|macros|pins|scan|FAIL|Floorplan check):' $(BUILD)/floorplan_check.log \
	  || tail $(BUILD)/floorplan_check.log; exit $$status

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(PLACED_DEF)
	@ODB=$(PLACED_ODB) NETLIST=$(WORK)/proof_netlist.v $(PNR) flow/proof_netlist.tcl > $(BUILD)/proof_netlist.log 2>&1 \
	  || { tail $(BUILD)/proof_netlist.log; exit 1; }
	$(call prove,$(realpath $(BUILD))/equivalence,$(WORK)/proof_netlist.v,$(SYNTH)/stages)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/early

# Both checks must reject the bad inputs in tests/cases, each for its own reason.
bad-cases: $(PLACED_DEF)
	! FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def $(CHECK_FLOORPLAN) \
	  > $(BUILD)/bad_floorplan.log 2>&1
	grep -E '^FAIL (macros|pins|scan)' $(BUILD)/bad_floorplan.log
	! ODB=$(PLACED_ODB) SDC=tests/cases/unmatched.sdc LIBS='$(SLOW_LIBS)' $(PNR) flow/checks.tcl \
	  > $(BUILD)/bad_constraints.log 2>&1
	grep -E '^FAIL constraints' $(BUILD)/bad_constraints.log

pins:
	tclsh flow/pin_order.tcl > flow/pin_order.txt

picture: $(PLACED_DEF)
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) LEFS='$(KIT_LEFS)' IMAGE=runs/$(TOP)_placed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }
	@test -s runs/$(TOP)_placed.png

clean:
	rm -rf $(BUILD) $(SYNTH)

FORCE:
