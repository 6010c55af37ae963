# alfreton_cte: synthesis and layout through global placement, and the checks that CI runs on them

THREADS   := 8
TOP       := alfreton_cte
FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := place

# Speed grade of the layout and of the checks on it: 1200 (MHz, release 2.0) or 941 (ps, releases
# 1.0 to 1.3). Each grade has its own design file, constraints and sign-off configuration, and the
# 1.0625 GHz grade keeps the names without a suffix.
GRADE  ?= 1200
GRADES := 1200 941
ifeq ($(filter $(GRADES),$(GRADE)),)
$(error GRADE is 1200 or 941, not $(GRADE))
endif
grade_suffix = $(if $(filter 1200,$(1)),_1200)

# $(call grade_sdc,MODE,GRADE): the full path of a mode's constraints at a grade
grade_sdc = $(abspath constraints/$(1)$(call grade_suffix,$(2)).sdc)

DESIGN_JSON    ?= design$(call grade_suffix,$(GRADE)).json
FLOW_SDC       ?= constraints/flow$(call grade_suffix,$(GRADE)).sdc
SIGNOFF_CONFIG ?= signoff/$(TOP)$(call grade_suffix,$(GRADE)).toml

include tools/tools.mk
include scripts/checks.mk
include tests/proofs/proofs.mk
include tests/proofs/record_queue.mk
include tb/units.mk
include tb/grade.mk
include flow/trial.mk

RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES      := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))

BUILD    := build/flow
SYNTH    := build/synth
NETLIST  := $(SYNTH)/$(TOP).v
WORK     := $(abspath $(BUILD))
RESULTS  := $(WORK)/results/asap7/$(TOP)/base
BASE_RESULTS := $(WORK)/results/asap7/$(TOP)/base
SUMS     := $(BUILD)/sums
KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT)/lef/fakeregfile_128x64.lef

FLOORPLAN_DEF := $(RESULTS)/2_floorplan.def
SPARES_DEF    := $(RESULTS)/2_5_spares.def
PLACED_ODB    := $(RESULTS)/3_3_place_gp.odb
PLACED_DEF    := $(RESULTS)/3_3_place_gp.def
CTS_DEF       := $(RESULTS)/4_cts.def
GRT_DEF       := $(RESULTS)/5_1_grt.def
ROUTE_DEF     := $(RESULTS)/5_route.def
ROUTE_ECO_DEF := $(RESULTS)/5_4_route_eco.def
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
SPARES_SCRIPTS    := flow/config.mk flow/spares.tcl
PLACE_SCRIPTS     := flow/config.mk flow/scan_stitch.tcl flow/write_def.tcl
CTS_SCRIPTS       := flow/config.mk tools/tools.mk flow/clock_entry.tcl flow/cts_setup.tcl flow/cts_repair.tcl flow/hold_repair.tcl flow/write_def.tcl
GRT_SCRIPTS       := flow/config.mk flow/grt_setup.tcl flow/hold_repair.tcl flow/write_def.tcl
ROUTE_SCRIPTS     := flow/config.mk flow/sram_pin_access.tcl flow/write_def.tcl
ROUTE_ECO_SCRIPTS := flow/config.mk tools/tools.mk flow/route_eco.tcl flow/write_def.tcl
FINAL_SCRIPTS     := flow/config.mk flow/final_setup.tcl flow/spare_list.tcl

include eco/eco.mk
include eco/layout.mk
include eco/patch.mk
include tests/proofs/fold.mk

.PHONY: ci function model synth floorplan spares route-eco place eco-margin eco-margin-placed timing check-flow check-floorplan equivalence early pins picture bad-cases \
        cts grt route final signoff signoff-base signoff-timing hand-off hand-off-views check-handoff handoff-readback \
        check-handoff-bad-cases handoff-bad-cases release-pins picture-final picture-eco clean FORCE \
        hand-off-eco check-handoff-eco check-handoff-eco-bad-cases final-timing

ci:
	tclsh flow/ci.tcl

# Design, testbench and mutants on the RTL
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function$(call grade_suffix,$(GRADE))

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

# Spare cells, placed and fixed before global placement. Placement starts from 2_floorplan.odb,
# so the spare stage's database takes that name as well.
spares: $(SPARES_DEF)

$(SUMS)/spares: $(FLOORPLAN_DEF) $(SPARES_SCRIPTS) FORCE
	$(checksum)

$(SPARES_DEF): $(SUMS)/spares
	rm -f $(RESULTS)/2_5_*
	@echo "spares: log in $(BUILD)/spares.log"
	@ODB=$(RESULTS)/2_4_floorplan_pdn.odb OUT_ODB=$(RESULTS)/2_5_spares.odb OUT_DEF=$@ \
	  PLACE_DENSITY=$$(awk '$$2 == "PLACE_DENSITY" {print $$4}' flow/config.mk) \
	  $(PNR) flow/spares.tcl > $(BUILD)/spares.log 2>&1 || { tail -20 $(BUILD)/spares.log; exit 1; }
	cp $(RESULTS)/2_5_spares.odb $(RESULTS)/2_floorplan.odb
	@grep '^Spares:' $(BUILD)/spares.log

# Placement: a first placement for the scan chains, then timing-driven global placement
place: $(PLACED_DEF) $(BUILD)/timing.rpt check-flow

$(SUMS)/place: $(SPARES_DEF) $(PLACE_SCRIPTS) FORCE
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

# Post-route ECO: timing repair on the routed wires, and the changed nets routed again. The final
# stage starts from 5_route.odb, so the ECO's database takes that name as well.
route-eco: $(ROUTE_ECO_DEF)

$(SUMS)/route_eco: $(ROUTE_DEF) $(SDC_FILES) $(ROUTE_ECO_SCRIPTS) FORCE
	$(checksum)

$(ROUTE_ECO_DEF): $(SUMS)/route_eco
	rm -f $(RESULTS)/5_4_*
	@echo "route ECO: log in $(BUILD)/route_eco.log"
	@$(ORFS) run RUN_SCRIPT=$(abspath flow/route_eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco > $(BUILD)/route_eco.log 2>&1; \
	  test -s $(RESULTS)/5_4_route_eco.odb || { tail -30 $(BUILD)/route_eco.log; exit 1; }
	cp $(RESULTS)/5_4_route_eco.odb $(RESULTS)/5_route.odb
	@$(call stage_defs,5_4_route_eco)
	@grep -E '^Route ECO:|DRT-0199' $(BUILD)/route_eco.log

# Final database, DEF, netlist and SPEF, and the GDS merged with the platform's cells
final: $(FINAL_GDS)

$(SUMS)/final: $(ROUTE_ECO_DEF) $(FINAL_SCRIPTS) FORCE
	$(checksum)

$(FINAL_GDS): $(SUMS)/final
	rm -f $(RESULTS)/6_*
	@echo "final: log in $(BUILD)/final.log and $(WORK)/logs"
	@{ $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; } > $(BUILD)/final.log 2>&1 \
	  || { tail -30 $(BUILD)/final.log; exit 1; }
	@$(MAKE) --no-print-directory spare-list
	@ls -l $(FINAL_DEF) $@

# The whole sign-off of the final layout by both grades' configurations side by side, each with
# its own folder (full_1200 and full), then the own checks at GRADE. Each runs whatever the others
# give, and the two sign-off runs share the machine, so each takes SIGNOFF_THREADS.
SIGNOFF_OUT  ?= build/signoff
SIGNOFF_VARS  = -D synth=$(SYNTH) -D results=$(RESULTS)
SIGNOFF_ARGS ?=

SIGNOFF_THREADS ?= 7

# $(call signoff_full,GRADE): the whole sign-off at a grade, with its log beside its folder
signoff_full = signoff run signoff/$(TOP)$(call grade_suffix,$(1)).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_VARS) \
               $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full$(call grade_suffix,$(1)) \
               > $(SIGNOFF_OUT)/full$(call grade_suffix,$(1)).log 2>&1

signoff: signoff-base

signoff-base: $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(call signoff_full,1200) & fast=$$!; \
	$(call signoff_full,941) & slow=$$!; \
	wait $$fast || status=1; \
	wait $$slow || status=1; \
	for run in full_1200 full; do echo "$(SIGNOFF_OUT)/$$run:"; tail -3 $(SIGNOFF_OUT)/$$run.log; done; \
	$(MAKE) --no-print-directory own-checks THREADS=$(SIGNOFF_THREADS) || status=1; \
	exit $$status

# Slack, limits and clocks between layouts
signoff-timing: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_VARS) --only slack,electrical,clocks --out $(SIGNOFF_OUT)/timing

# Hand-off views. Each corner's Liberty comes from a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The ports' driving cell leaves the
# constraints for these views, or it would count in every arc of the model. The constraints go
# out for both modes at both grades, and the Liberty is timed at 1200 MHz.
HANDOFF         ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDCS    := func shift func_1200 shift_1200
HANDOFF_LIBERTY_SDC := func_1200
HANDOFF_LOGS     = $(HANDOFF)/logs
HANDOFF_RECORD   = $(HANDOFF)/readback.log
HANDOFF_PORTS    = $(HANDOFF_LOGS)/netlist_ports.txt
HANDOFF_VIEWS    = netlist spef $(addprefix sdc_,$(HANDOFF_SDCS)) lef lef_release_pins $(addprefix liberty_,$(HANDOFF_CORNERS)) \
                   pin_order pin_order_source gds spare_list $(if $(HANDOFF_START_DEF),changed_layers)
HOLD_TABLE       = $(CHECKS)/hold_buffers_table.txt
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SPEF     = $(HANDOFF_RESULTS)/6_final.spef

# Pins that the LEF must keep. After a metal-only ECO, the final DEF and GDS of the release that it
# started from give the changed layers and their read-back.
HANDOFF_PIN_REFERENCE ?= $(RELEASE_PINS)
HANDOFF_START_DEF     ?=
HANDOFF_START_GDS     ?=

define HANDOFF_README
Hand-off views of $(TOP)

They come from the final layout, and readback.log tells how each was read back. The LEF's pins
and outline equal those of release 1.1 (signoff/release_1.1_pins_macros.def), or, after a
metal-only ECO, those of the release that the ECO started from.

$(TOP).gds
    The layout merged with the platform's cells. fakeregfile_128x64 is an empty cell,
    because the platform has no layout for the SRAM.
$(TOP).lef
    Abstract with the signal pins on M5 and M7 at the south and north edges, VDD and VSS
    on M9, and obstructions over the block.
$(TOP)_SS.lib, $(TOP)_TT.lib, $(TOP)_FF.lib
    One timing model per corner, each written with that corner's libraries alone, from the
    routed layout and its SPEF, timed with the func constraints of the 1200 MHz grade
    ($(TOP)_func_1200.sdc) without set_driving_cell.
    The models leave out exceptions with -to, which in the func mode are the bounds between
    cfg_clk and core_clk. Each functional port's arcs relate to its own clock, and those of
    scan_in to the clock of the first register of its chain.
$(TOP).v, $(TOP).spef
    The routed netlist, and its parasitics from the final layout. The platform has one set of
    extraction rules (rcx_patterns.rules), so the SPEF is that single extraction and serves
    SS, TT and FF alike. The models above were timed with it at each corner.
$(TOP)_func_1200.sdc, $(TOP)_shift_1200.sdc, $(TOP)_func.sdc, $(TOP)_shift.sdc
    The constraints of the two modes at 1200 MHz (core_clk 833 ps) and at 1.0625 GHz (941 ps),
    flattened on the final layout, so they need no other file. The grades differ in the clock
    periods, the cap_clk setup uncertainty and the one-period bounds of the reset pins and of
    the crossings between cfg_clk and core_clk. A -reference_pin is the register clock pin
    nearest the mean arrival of its clock.
pin_order.txt
    The link layer's lane order along the south edge and the register and scan pins along
    the north edge, as the pin generator writes it.
hold_buffers.txt
    Hold buffers by cause, with their share of the standard-cell area over the functional
    cells and over all cells. Spares that an ECO connected count as functional cells.
spare_cells.txt
    The spare cells for metal-only ECOs: instance, master, location (lower left, um), group
    and clock net, and after an ECO "used" for a spare that it connected or "free" for one
    still tied. Written from the final database and read back against the netlist.
changed_layers.txt (after a metal-only ECO only)
    The layers whose shapes differ from the release that the ECO started from, which are the
    masks to make again, with the shapes gone and new and the nets on each. Cells and the
    power-only layers V7, M8, V8 and M9 are unchanged. Read back against both GDS files.
endef
export HANDOFF_README

# The head's views come from its own final layout, whose LEF keeps release 1.1's pins. After a
# metal-only ECO (make hand-off-eco), the views come from the ECO layout: its LEF must keep the
# pins of the final DEF that it started from, and its GDS may differ from that layout's on the
# listed layers alone.
HANDOFF_ECO_VARS = HANDOFF_RESULTS=$(ECO_RESULTS) $(ECO_CHECK_VARS) HANDOFF_PIN_REFERENCE=$(BASE_RESULTS)/6_final.def \
                   HANDOFF_START_DEF=$(BASE_RESULTS)/6_final.def HANDOFF_START_GDS=$(BASE_RESULTS)/6_final.gds

hand-off: $(FINAL_GDS)
	@$(MAKE) --no-print-directory hand-off-views

hand-off-eco: $(ECO_GDS) $(FINAL_GDS)
	@$(MAKE) --no-print-directory hand-off-views $(HANDOFF_ECO_VARS)

hand-off-views:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS)/constraints
	@if [ ! $(HOLD_TABLE) -nt $(FINAL_ODB) ]; then \
	  $(MAKE) --no-print-directory hold-buffers || echo "hand-off: the hold-buffer check failed, see above"; fi
	@test $(HOLD_TABLE) -nt $(FINAL_ODB) \
	  || { echo "hand-off: no hold-buffer table newer than $(FINAL_ODB) in $(HOLD_TABLE)"; exit 1; }
	cp $(HOLD_TABLE) $(HANDOFF)/hold_buffers.txt
	@ODB=$(FINAL_ODB) OUT=$(HANDOFF)/spare_cells.txt CHANGES=$(SPARE_CHANGES) $(PNR) flow/spare_list.tcl \
	  > $(HANDOFF_LOGS)/spare_list_write.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/spare_list_write.log; exit 1; }
	@grep '^Spare list:' $(HANDOFF_LOGS)/spare_list_write.log
	$(if $(HANDOFF_START_DEF),@$(CHANGED_LAYERS) --start $(HANDOFF_START_DEF) --final $(FINAL_DEF) --out $(HANDOFF)/changed_layers.txt \
	  > $(HANDOFF_LOGS)/changed_layers_write.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/changed_layers_write.log; exit 1; })
	$(if $(HANDOFF_START_DEF),@grep '^PASS changed layers' $(HANDOFF_LOGS)/changed_layers_write.log)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(HANDOFF_SPEF) $(HANDOFF)/$(TOP).spef
	tclsh flow/pin_order.tcl > $(HANDOFF)/pin_order.txt
	for file in constraints/*.sdc; do sed '/^set_driving_cell/d' $$file > $(HANDOFF_LOGS)/$$file; done
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "hand-off: Liberty at $(corner)$(if $(filter SS,$(corner)), and the LEF)"; \
	  ODB=$(FINAL_ODB) SPEF=$(HANDOFF_SPEF) SDC=$(abspath $(HANDOFF_LOGS))/constraints/$(HANDOFF_LIBERTY_SDC).sdc \
	  LIBS='$(call corner_libs,$(corner))' LIBRARY=$(TOP)_$(corner) LIBERTY=$(HANDOFF)/$(TOP)_$(corner).lib \
	  $(if $(filter SS,$(corner)),LEF=$(HANDOFF)/$(TOP).lef) \
	  $(PNR) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views_$(corner).log; exit 1; };)
	@$(foreach sdc,$(HANDOFF_SDCS),\
	  echo "hand-off: $(sdc) constraints"; \
	  ODB=$(FINAL_ODB) SPEF=$(HANDOFF_SPEF) SDC=$(abspath constraints/$(sdc).sdc) MODE=$(sdc) \
	  LIBS='$(call corner_libs,SS)' SDC_OUT=$(HANDOFF)/$(TOP)_$(sdc).sdc \
	  $(PNR) flow/handoff_views.tcl > $(HANDOFF_LOGS)/sdc_$(sdc).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_$(sdc).log; exit 1; };)
	@printf '%s\n' "$$HANDOFF_README" > $(HANDOFF)/README.txt
	@$(MAKE) --no-print-directory handoff-readback
	@ls $(HANDOFF)

# Pins, outline and SRAMs of release 1.1, the start of the frozen check and the reference of the LEF's pins.
# The target builds release 1.1 from its own commit in a clone and writes the DEF from its final
# layout.
RELEASE_PINS        := signoff/release_1.1_pins_macros.def
RELEASE_PINS_COMMIT := c66c622
RELEASE_PINS_CLONE  := build/release_1.1

release-pins:
	rm -rf $(RELEASE_PINS_CLONE) && git clone -q . $(RELEASE_PINS_CLONE)
	git -C $(RELEASE_PINS_CLONE) checkout -q $(RELEASE_PINS_COMMIT)
	$(MAKE) -C $(RELEASE_PINS_CLONE) --no-print-directory eco-layout THREADS=$(THREADS)
	python3 flow/pins_macros_def.py --def $(RELEASE_PINS_CLONE)/build/flow/results/asap7/$(TOP)/eco1/6_final.def \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --macros 10 --release 1.1 --commit $(RELEASE_PINS_COMMIT) --out $(RELEASE_PINS)

# Read-back of each view by the open tools that a chip team reads it with, rather than by the
# tool that wrote it. Each session adds its findings and a verdict line per view to the record.
READ_BACK = openroad -exit -no_init -threads $(THREADS)

# $(call readback_netlist,RECORD,LOG,VARIABLES): the netlist, and the SPEF and SDC that VARIABLES name
readback_netlist = TOP=$(TOP) LEFS='$(KIT_LEFS)' LIBS='$(call corner_libs,SS)' NETLIST=$(HANDOFF)/$(TOP).v \
                   RECORD=$(1) $(3) $(READ_BACK) flow/readback_netlist.tcl > $(2) 2>&1

# $(call readback_block,RECORD,LOG,CORNER,VARIABLES): LEF and Liberty in a top of the netlist's ports
readback_block = TOP=$(TOP) TECH_LEF=$(firstword $(KIT_LEFS)) LEF=$(HANDOFF)/$(TOP).lef CORNER=$(3) \
                 LIBRARY=$(TOP)_$(3) LIBERTY=$(HANDOFF)/$(TOP)_$(3).lib PORTS=$(HANDOFF_PORTS) WORK=$(HANDOFF_LOGS) \
                 VIEWS=liberty RECORD=$(1) $(4) $(READ_BACK) flow/readback_block.tcl > $(2) 2>&1

# $(call readback_gds,RECORD,LOG,GDS): labels and outline against the LEF pins of the SS session
readback_gds = python3 flow/readback_gds.py --gds $(3) --lef-pins $(HANDOFF_LOGS)/lef_pins.txt \
               --technology $(KIT)/KLayout/asap7.lyt --top $(TOP) --record $(1) > $(2) 2>&1

# $(call readback_spares,RECORD,LOG,LIST): the spare list against the netlist, the final DEF and the
# ECO's change list, with a verdict line in the record
define readback_spares
if python3 flow/check_spares.py --list $(3) --netlist $(HANDOFF)/$(TOP).v --def $(FINAL_DEF) \
	  $(addprefix --lef ,$(KIT_LEFS)) $(SPARE_ECO_ARGS) > $(2) 2>&1; then \
	  echo "spare_list: PASS $$(grep '^PASS spare cells' $(2) | sed 's/^PASS //')" >> $(1); \
	else \
	  echo "spare_list: FAIL $$(grep -m1 '^FAIL' $(2) | sed 's/^FAIL //'), see $(2)" >> $(1); \
	fi
endef

# $(call readback_layers,RECORD,LOG,LAYERS): the changed-layers list against the GDS of both releases
readback_layers = python3 flow/readback_layers.py --gds $(HANDOFF)/$(TOP).gds --start-gds $(HANDOFF_START_GDS) \
                  --layers $(3) --technology $(KIT)/KLayout/asap7.lyt --top $(TOP) --power-only $(ECO_POWER_LAYERS) \
                  --record $(1) > $(2) 2>&1

# The read-back and its bad cases of an ECO's views take the ECO's variables, as its hand-off does
check-handoff:
	@$(MAKE) --no-print-directory handoff-readback

check-handoff-eco:
	@$(MAKE) --no-print-directory handoff-readback $(HANDOFF_ECO_VARS)

handoff-readback:
	@rm -f $(HANDOFF_RECORD) && mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	$(call readback_netlist,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/readback_func.log,\
	  PORTS=$(HANDOFF_PORTS) SPEF=$(HANDOFF)/$(TOP).spef MODE=func SDC=$(HANDOFF)/$(TOP)_func.sdc) || status=1; \
	$(foreach sdc,$(filter-out func,$(HANDOFF_SDCS)),\
	  $(call readback_netlist,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/readback_$(sdc).log,\
	    MODE=$(sdc) SDC=$(HANDOFF)/$(TOP)_$(sdc).sdc) || status=1;) \
	$(call readback_block,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/readback_SS.log,SS,\
	  VIEWS='lef liberty pin_order' PIN_ORDER=$(HANDOFF)/pin_order.txt LEF_PINS=$(HANDOFF_LOGS)/lef_pins.txt) || status=1; \
	$(call readback_block,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/readback_TT.log,TT,SLOWER=SS) || status=1; \
	$(call readback_block,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/readback_FF.log,FF,SLOWER=TT) || status=1; \
	$(call readback_gds,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/readback_gds.log,$(HANDOFF)/$(TOP).gds) || status=1; \
	python3 flow/compare_lef_pins.py --reference $(HANDOFF_PIN_REFERENCE) --lef $(HANDOFF)/$(TOP).lef \
	  --view lef_release_pins --record $(HANDOFF_RECORD) > $(HANDOFF_LOGS)/lef_pins.log 2>&1 || status=1; \
	$(call readback_spares,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/spare_list.log,$(HANDOFF)/spare_cells.txt); \
	$(if $(HANDOFF_START_DEF),$(call readback_layers,$(HANDOFF_RECORD),$(HANDOFF_LOGS)/changed_layers.log,$(HANDOFF)/changed_layers.txt) || status=1;) \
	if cmp -s $(HANDOFF)/pin_order.txt flow/pin_order.txt; then \
	  echo "pin_order_source: PASS pin_order.txt from flow/pin_order.tcl equals flow/pin_order.txt" >> $(HANDOFF_RECORD); \
	else \
	  echo "pin_order_source: FAIL pin_order.txt from flow/pin_order.tcl differs from flow/pin_order.txt (make pins)" >> $(HANDOFF_RECORD); \
	fi; \
	grep -E '^[a-z_A-Z0-9]+: (PASS|FAIL) ' $(HANDOFF_RECORD); \
	for view in $(HANDOFF_VIEWS); do \
	  grep -q "^$$view: PASS " $(HANDOFF_RECORD) || { echo "FAIL hand-off read-back: no pass for $$view, see $(HANDOFF_LOGS)"; status=1; }; \
	done; \
	if grep -q '^[a-z_A-Z0-9]*: FAIL ' $(HANDOFF_RECORD); then status=1; fi; \
	exit $$status

# Bad inputs: each read-back must reject the view that one case in tests/cases spoils, for the
# case's reason
HANDOFF_BAD       = $(HANDOFF)/bad_cases
HANDOFF_BAD_CASES  = lef_missing_pin lef_pin_moved netlist_missing_port liberty_direction liberty_slow_as_fast \
                     sdc_misspelt_port spef_unknown_net pin_order_swapped gds_label \
                     $(if $(SPARE_CHANGES),spare_list_use) $(if $(HANDOFF_START_DEF),changed_layers_missing)

check-handoff-bad-cases:
	@$(MAKE) --no-print-directory handoff-bad-cases

check-handoff-eco-bad-cases:
	@$(MAKE) --no-print-directory handoff-bad-cases $(HANDOFF_ECO_VARS)

handoff-bad-cases:
	@test -s $(HANDOFF_RECORD) || { echo "check-handoff-bad-cases: no hand-off in $(HANDOFF), run make hand-off"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	@passed=0; failed=0; \
	for case in $(HANDOFF_BAD_CASES); do \
	  echo "=== $$case"; \
	  if $(MAKE) --no-print-directory handoff-bad-$$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-handoff-bad-cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# $(call handoff_reject,CASE,VIEW,PATTERN,COMMAND): COMMAND fails, and its record gives VIEW a
# FAIL verdict and a line that matches PATTERN
define handoff_reject
	@if $(4); then cat $(HANDOFF_BAD)/$(1).log; echo "FAIL bad case $(1): the $(2) read-back passed it"; exit 1; fi
	@grep -E '^$(2): FAIL ' $(HANDOFF_BAD)/$(1).log && grep -qE '$(3)' $(HANDOFF_BAD)/$(1).log \
	  || { tail -5 $(HANDOFF_BAD)/$(1).out; echo "FAIL bad case $(1): the $(2) read-back failed for another reason"; exit 1; }
	@echo "PASS bad case $(1): the $(2) read-back rejects it"
endef

# $(call spoil,CASE,VIEW_FILE,SPOILED_FILE): the view with the case's edit, and an empty record
define spoil
	@sed -f tests/cases/handoff_$(1).sed $(2) > $(3)
	@rm -f $(HANDOFF_BAD)/$(1).log
endef

handoff-bad-lef_missing_pin:
	$(call spoil,lef_missing_pin,$(HANDOFF)/$(TOP).lef,$(HANDOFF_BAD)/lef_missing_pin.lef)
	$(call handoff_reject,lef_missing_pin,lef,in the netlist but not the LEF: res_valid,\
	  $(call readback_block,$(HANDOFF_BAD)/lef_missing_pin.log,$(HANDOFF_BAD)/lef_missing_pin.out,SS,\
	    VIEWS=lef LEF=$(HANDOFF_BAD)/lef_missing_pin.lef WORK=$(HANDOFF_BAD)))

handoff-bad-lef_pin_moved:
	$(call spoil,lef_pin_moved,$(HANDOFF)/$(TOP).lef,$(HANDOFF_BAD)/lef_pin_moved.lef)
	$(call handoff_reject,lef_pin_moved,lef_release_pins,pin res_valid differs,\
	  python3 flow/compare_lef_pins.py --reference $(HANDOFF_PIN_REFERENCE) --lef $(HANDOFF_BAD)/lef_pin_moved.lef \
	    --view lef_release_pins --record $(HANDOFF_BAD)/lef_pin_moved.log > $(HANDOFF_BAD)/lef_pin_moved.out 2>&1)

# The netlist's own read-back may pass it; the LEF's must not
handoff-bad-netlist_missing_port:
	$(call spoil,netlist_missing_port,$(HANDOFF)/$(TOP).v,$(HANDOFF_BAD)/netlist_missing_port.v)
	$(call handoff_reject,netlist_missing_port,lef,in the LEF but not the netlist: res_valid,\
	  { $(call readback_netlist,$(HANDOFF_BAD)/netlist_missing_port.log,$(HANDOFF_BAD)/netlist_missing_port.net.out,\
	      NETLIST=$(HANDOFF_BAD)/netlist_missing_port.v PORTS=$(HANDOFF_BAD)/netlist_missing_port.ports); \
	    $(call readback_block,$(HANDOFF_BAD)/netlist_missing_port.log,$(HANDOFF_BAD)/netlist_missing_port.out,SS,\
	      VIEWS=lef PORTS=$(HANDOFF_BAD)/netlist_missing_port.ports WORK=$(HANDOFF_BAD)); })

handoff-bad-liberty_direction:
	$(call spoil,liberty_direction,$(HANDOFF)/$(TOP)_TT.lib,$(HANDOFF_BAD)/liberty_direction.lib)
	$(call handoff_reject,liberty_direction,liberty_TT,with another direction \(Liberty/netlist\).*reg_ack input/output,\
	  $(call readback_block,$(HANDOFF_BAD)/liberty_direction.log,$(HANDOFF_BAD)/liberty_direction.out,TT,\
	    LIBERTY=$(HANDOFF_BAD)/liberty_direction.lib WORK=$(HANDOFF_BAD)))

# The slow model in place of the fast one, compared with the good TT model's delays
handoff-bad-liberty_slow_as_fast:
	$(call spoil,liberty_slow_as_fast,$(HANDOFF)/$(TOP)_SS.lib,$(HANDOFF_BAD)/liberty_slow_as_fast.lib)
	@grep '^probe TT:' $(HANDOFF_RECORD) > $(HANDOFF_BAD)/liberty_slow_as_fast.log
	$(call handoff_reject,liberty_slow_as_fast,liberty_FF,reg_ack .* ps at FF.* not below .* ps at TT,\
	  $(call readback_block,$(HANDOFF_BAD)/liberty_slow_as_fast.log,$(HANDOFF_BAD)/liberty_slow_as_fast.out,FF,\
	    LIBERTY=$(HANDOFF_BAD)/liberty_slow_as_fast.lib SLOWER=TT WORK=$(HANDOFF_BAD)))

handoff-bad-sdc_misspelt_port:
	$(call spoil,sdc_misspelt_port,$(HANDOFF)/$(TOP)_func.sdc,$(HANDOFF_BAD)/sdc_misspelt_port.sdc)
	$(call handoff_reject,sdc_misspelt_port,sdc_func,res_vaild.* not found,\
	  $(call readback_netlist,$(HANDOFF_BAD)/sdc_misspelt_port.log,$(HANDOFF_BAD)/sdc_misspelt_port.out,\
	    MODE=func SDC=$(HANDOFF_BAD)/sdc_misspelt_port.sdc))

handoff-bad-spef_unknown_net:
	$(call spoil,spef_unknown_net,$(HANDOFF)/$(TOP).spef,$(HANDOFF_BAD)/spef_unknown_net.spef)
	$(call handoff_reject,spef_unknown_net,spef,_renamed not found,\
	  $(call readback_netlist,$(HANDOFF_BAD)/spef_unknown_net.log,$(HANDOFF_BAD)/spef_unknown_net.out,\
	    SPEF=$(HANDOFF_BAD)/spef_unknown_net.spef))

handoff-bad-pin_order_swapped:
	$(call spoil,pin_order_swapped,$(HANDOFF)/pin_order.txt,$(HANDOFF_BAD)/pin_order_swapped.txt)
	$(call handoff_reject,pin_order_swapped,pin_order,south pin [0-9]+ from the west end,\
	  $(call readback_block,$(HANDOFF_BAD)/pin_order_swapped.log,$(HANDOFF_BAD)/pin_order_swapped.out,SS,\
	    VIEWS=pin_order PIN_ORDER=$(HANDOFF_BAD)/pin_order_swapped.txt WORK=$(HANDOFF_BAD)))

# A used spare marked free in the list, and the changed-layers list without M7
handoff-bad-spare_list_use:
	$(call spoil,spare_list_use,$(HANDOFF)/spare_cells.txt,$(HANDOFF_BAD)/spare_list_use.txt)
	$(call handoff_reject,spare_list_use,spare_list,spare_g08_buf_0 is listed as free. but the change list names it,\
	  $(call readback_spares,$(HANDOFF_BAD)/spare_list_use.log,$(HANDOFF_BAD)/spare_list_use.out,$(HANDOFF_BAD)/spare_list_use.txt); \
	  ! grep -q '^spare_list: FAIL' $(HANDOFF_BAD)/spare_list_use.log)

handoff-bad-changed_layers_missing:
	$(call spoil,changed_layers_missing,$(HANDOFF)/changed_layers.txt,$(HANDOFF_BAD)/changed_layers_missing.txt)
	$(call handoff_reject,changed_layers_missing,changed_layers,layers differ in the GDS but are not listed: M7,\
	  $(call readback_layers,$(HANDOFF_BAD)/changed_layers_missing.log,$(HANDOFF_BAD)/changed_layers_missing.out,\
	    $(HANDOFF_BAD)/changed_layers_missing.txt))

handoff-bad-gds_label:
	@python3 tests/cases/handoff_gds_label.py $(HANDOFF)/$(TOP).gds $(HANDOFF_BAD)/gds_label.gds
	@rm -f $(HANDOFF_BAD)/gds_label.log
	$(call handoff_reject,gds_label,gds,label res_vaild on M[0-9]+ is no LEF pin,\
	  $(call readback_gds,$(HANDOFF_BAD)/gds_label.log,$(HANDOFF_BAD)/gds_label.out,$(HANDOFF_BAD)/gds_label.gds))

# Placed timing at the slow corner: WNS, TNS and the worst paths
timing: $(BUILD)/timing.rpt

$(BUILD)/timing.rpt: $(PLACED_DEF) $(SDC_FILES) flow/report_timing.tcl
	@ODB=$(PLACED_ODB) SDC=$(abspath $(FLOW_SDC)) LIBS='$(SLOW_LIBS)' REPORT=$@ \
	  $(PNR) flow/report_timing.tcl > $(BUILD)/timing.log 2>&1 || { tail $(BUILD)/timing.log; exit 1; }
	@tail -3 $@

# Quick timing of the final layout at both grades in both modes at SS, TT and FF, one session
# each, with the worst setup and hold path of each. FINAL_ODB and FINAL_SPEF can name another
# layout.
FINAL_TIMING       ?= $(BUILD)/final_timing
FINAL_TIMING_LABEL ?= final

final-timing: $(FINAL_GDS)
	@mkdir -p $(FINAL_TIMING)
	@$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	  LIBS='$(call corner_libs,$(corner))' ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=$(call grade_sdc,$(mode),$(grade)) \
	  MODE=$(mode) CORNER=$(corner) LABEL='$(FINAL_TIMING_LABEL) $(grade)' \
	  REPORT=$(FINAL_TIMING)/$(mode)$(call grade_suffix,$(grade))_$(corner).rpt \
	  $(PNR) flow/final_timing.tcl > $(FINAL_TIMING)/$(mode)$(call grade_suffix,$(grade))_$(corner).log 2>&1 \
	  || { tail -5 $(FINAL_TIMING)/$(mode)$(call grade_suffix,$(grade))_$(corner).log; exit 1; }; \
	  grep '^Final timing:' $(FINAL_TIMING)/$(mode)$(call grade_suffix,$(grade))_$(corner).log;)))

# Setup slack at SS on the registers that metal-only ECOs change, by the functional constraints
# of GRADE: at placement with ideal clocks, and on the final layout with its parasitics and trees
ECO_MARGIN = FLOW_HOME=$(FLOW_HOME) SDC=$(call grade_sdc,func,$(GRADE)) LIBS='$(SLOW_LIBS)' $(PNR) flow/eco_margin.tcl

eco-margin-placed: $(PLACED_DEF)
	@ODB=$(PLACED_ODB) REPORT=$(BUILD)/eco_margin_placed.rpt $(ECO_MARGIN) > $(BUILD)/eco_margin_placed.log 2>&1 \
	  || { tail $(BUILD)/eco_margin_placed.log; exit 1; }
	@grep '^ECO margin' $(BUILD)/eco_margin_placed.log

eco-margin: $(FINAL_GDS)
	@ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef REPORT=$(BUILD)/eco_margin_final.rpt $(ECO_MARGIN) \
	  > $(BUILD)/eco_margin_final.log 2>&1 || { tail $(BUILD)/eco_margin_final.log; exit 1; }
	@grep '^ECO margin' $(BUILD)/eco_margin_final.log

# The flow fails on unmatched constraints, unconstrained endpoints, illegal macros and open supplies.
check-flow: $(PLACED_DEF)
	@ODB=$(PLACED_ODB) SDC=$(abspath $(FLOW_SDC)) LIBS='$(SLOW_LIBS)' $(PNR) flow/checks.tcl > $(BUILD)/checks.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|Flow checks)' $(BUILD)/checks.log || tail $(BUILD)/checks.log; exit $$status

# $(call check_floorplan,CONFIG): the floorplan check with the flow settings of CONFIG
check_floorplan = LEFS='$(KIT_LEFS)' CONFIG=$(1) PIN_ORDER=flow/pin_order.txt openroad -exit -no_init flow/check_floorplan.tcl
CHECK_FLOORPLAN = $(call check_floorplan,flow/config.mk)

check-floorplan: $(PLACED_DEF)
	@FLOORPLAN_DEF=$(RESULTS)/2_1_floorplan.def PLACED_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN) > $(BUILD)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^((floorplan|placed|macros|pins|scan|Floorplan check):|FAIL )' $(BUILD)/floorplan_check.log \
	  || tail $(BUILD)/floorplan_check.log; exit $$status

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(PLACED_DEF)
	@ODB=$(PLACED_ODB) NETLIST=$(WORK)/proof_netlist.v $(PNR) flow/proof_netlist.tcl > $(BUILD)/proof_netlist.log 2>&1 \
	  || { tail $(BUILD)/proof_netlist.log; exit 1; }
	$(call prove,$(realpath $(BUILD))/equivalence,$(WORK)/proof_netlist.v,$(SYNTH)/stages)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/early

# Both checks must reject the bad inputs in tests/cases, each for its own reason; the floorplan check
# also rejects the flow settings of an outline sized again (tests/cases/outline_resized.sed).
bad-cases: $(PLACED_DEF)
	! FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def $(CHECK_FLOORPLAN) \
	  > $(BUILD)/bad_floorplan.log 2>&1
	grep -E '^FAIL (macros|pins|scan)' $(BUILD)/bad_floorplan.log
	grep -E '^FAIL floorplan: outline: die 200.000 x 100.000 um, the settings give 192.240 x 96.120 um' $(BUILD)/bad_floorplan.log
	sed -f tests/cases/outline_resized.sed flow/config.mk > $(BUILD)/outline_resized.mk
	! cmp -s flow/config.mk $(BUILD)/outline_resized.mk
	! FLOORPLAN_DEF=$(RESULTS)/2_1_floorplan.def PLACED_DEF=$(PLACED_DEF) \
	  $(call check_floorplan,$(BUILD)/outline_resized.mk) > $(BUILD)/bad_floorplan_settings.log 2>&1
	grep -E '^FAIL settings: utilization 55%, the specification.s 53%' $(BUILD)/bad_floorplan_settings.log
	grep -E '^FAIL settings: CTE_DIE_HEIGHT 97.200 um, but the frozen synthesis' $(BUILD)/bad_floorplan_settings.log
	! ODB=$(PLACED_ODB) SDC=tests/cases/unmatched.sdc LIBS='$(SLOW_LIBS)' $(PNR) flow/checks.tcl \
	  > $(BUILD)/bad_constraints.log 2>&1
	grep -E '^FAIL constraints' $(BUILD)/bad_constraints.log

pins:
	tclsh flow/pin_order.tcl > flow/pin_order.txt

picture: $(PLACED_DEF)
	@QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) LEFS='$(KIT_LEFS)' IMAGE=runs/$(TOP)_placed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }
	@test -s runs/$(TOP)_placed.png

# Pictures of the final layout: cells, SRAMs, clock muxes and pins, then the same with the hold
# cells. The viewer saves RGB, which becomes a small palette PNG.
PICTURE_WORK ?= build/pictures

# $(call final_picture,STYLE,PNG[,DEF,VARIABLES]), of the final DEF unless another is given
define final_picture
	@QT_QPA_PLATFORM=offscreen STYLE=$(1) DEF=$(or $(3),$(FINAL_DEF)) $(4) LEFS='$(KIT_LEFS)' IMAGE=$(abspath $(PICTURE_WORK))/$(1).ppm \
	  openroad -exit -no_init flow/picture.tcl > $(PICTURE_WORK)/$(1).log 2>&1 || { tail $(PICTURE_WORK)/$(1).log; exit 1; }
	@grep '^Picture:' $(PICTURE_WORK)/$(1).log
	@python3 flow/png_palette.py $(PICTURE_WORK)/$(1).ppm $(2)
	@test $$(stat -c %s $(2)) -lt 300000 || { echo "picture-final: $(2) is 300 kB or more"; exit 1; }
endef

picture-final: $(FINAL_GDS)
	@mkdir -p $(PICTURE_WORK)
	$(call final_picture,final,runs/$(TOP)_final.png)
	$(call final_picture,hold,runs/$(TOP)_hold_cells.png)
	$(call final_picture,spares,runs/$(TOP)_spares.png)

# The ECO layout with the spares that it used and the nets that it made
picture-eco: $(ECO_GDS)
	@mkdir -p $(PICTURE_WORK)
	$(call final_picture,eco,runs/$(TOP)_eco.png,$(ECO_FINAL_DEF),CHANGES=$(abspath $(ECO_LAYOUT_CHANGES)))

clean:
	rm -rf $(BUILD) $(SYNTH)

FORCE:
