# ECO 2 layout: the change list wired into release 1.2's routed database in metal and vias
# alone, as the flow variant eco2. The base variant's results are only read.

ECO2_LAYOUT         := build/eco2/layout
ECO2_LAYOUT_SUMS    := $(ECO2_LAYOUT)/sums
ECO2_LAYOUT_RECORD  := $(ECO2_LAYOUT)/record
ECO2_LAYOUT_CHANGES ?= build/eco2/patch/changes.txt
ECO2_RESULTS        := $(WORK)/results/asap7/$(TOP)/eco2
ECO2_CONNECT        := $(ECO2_RESULTS)/5_1_eco2_connect.odb
ECO2_UNWIRE         := $(ECO2_RESULTS)/5_2_eco2_unwire.odb
ECO2_ROUTE          := $(ECO2_RESULTS)/5_3_eco2_route.odb
ECO2_FINAL_DEF      := $(ECO2_RESULTS)/6_final.def
ECO2_GDS            := $(ECO2_RESULTS)/6_final.gds

ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2 CTE_ECO2_START=5_0_eco2_start \
            CTE_ECO2_CHANGES=$(abspath $(ECO2_LAYOUT_CHANGES)) CTE_ECO2_RECORD=$(abspath $(ECO2_LAYOUT_RECORD))

.PHONY: eco2-layout eco2-layers eco2-connect-bad-case

eco2-layout: $(ECO2_GDS) eco2-layers

# $(call eco2_stage,STAGE,DATABASE): one stage's script in the flow's environment; the stage
# passes only if it wrote its database
define eco2_stage
	rm -f $(2)
	@mkdir -p $(ECO2_LAYOUT)
	@echo "ECO 2 $(1): log in $(ECO2_LAYOUT)/$(1).log"
	@$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2_$(1).tcl) RUN_LOG_NAME_STEM=5_eco2_$(1) > $(ECO2_LAYOUT)/$(1).log 2>&1; \
	  grep -E '^ECO 2 $(1):' $(ECO2_LAYOUT)/$(1).log; \
	  test -s $(2) || { tail -20 $(ECO2_LAYOUT)/$(1).log; exit 1; }
endef

# Connect: a copy of the base's final database and constraints is the start
$(ECO2_LAYOUT_SUMS)/connect: $(ECO2_LAYOUT_CHANGES) $(FINAL_GDS) flow/eco2_connect.tcl flow/eco2_records.tcl flow/config.mk FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO2_LAYOUT_CHANGES) $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/eco2_connect.tcl \
	  flow/eco2_records.tcl flow/config.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO2_CONNECT): $(ECO2_LAYOUT_SUMS)/connect
	rm -rf $(ECO2_RESULTS) $(ECO2_LAYOUT_RECORD) && mkdir -p $(ECO2_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO2_RESULTS)/5_0_eco2_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_0_eco2_start.sdc
	$(call eco2_stage,connect,$@)

# The connect stage must refuse a change list with a fault on each line, and name every fault.
# It runs in a variant of its own, from the start that the eco2 variant copied.
ECO2_BAD_CHANGES := tests/cases/eco2_changes_bad.txt
ECO2_BAD_RECORD  := $(ECO2_LAYOUT)/bad_changes
ECO2_BAD_FAULTS  := no.cell.spare_g99_inv_0 no.signal.pin.Z no.signal.pin.VDD no.net.stop_pending VSS.is.a.supply.net \
                    spare_g00_nor2_0.A.is.on.spare_g00_low.already spare_g00_xor2_0.A.is.connected.already \
                    no.net.eco2_bad.0 not..connect.INSTANCE.PIN.NET

eco2-connect-bad-case: $(ECO2_CONNECT)
	@rm -rf $(ECO2_BAD_RECORD) $(WORK)/results/asap7/$(TOP)/eco2_bad_changes && mkdir -p $(ECO2_BAD_RECORD)
	@$(ORFS) FLOW_VARIANT=eco2_bad_changes CTE_ECO2_START=../eco2/5_0_eco2_start CTE_ECO2_CHANGES=$(abspath $(ECO2_BAD_CHANGES)) \
	  CTE_ECO2_RECORD=$(abspath $(ECO2_BAD_RECORD)) run RUN_SCRIPT=$(abspath flow/eco2_connect.tcl) \
	  RUN_LOG_NAME_STEM=5_eco2_connect > $(ECO2_BAD_RECORD)/connect.log 2>&1; \
	test ! -e $(WORK)/results/asap7/$(TOP)/eco2_bad_changes/5_1_eco2_connect.odb \
	  || { echo "FAIL bad case eco2_changes_bad: the connect stage took it"; exit 1; }; \
	failed=0; \
	for fault in $(ECO2_BAD_FAULTS); do \
	  grep -E "^ECO 2 connect: line [0-9]+: .*$$fault" $(ECO2_BAD_RECORD)/connect.log \
	    || { echo "FAIL bad case eco2_changes_bad: no fault $$fault"; failed=1; }; \
	done; \
	grep -E 'ECO 2 connect: 9 faults' $(ECO2_BAD_RECORD)/connect.log || failed=1; \
	test $$failed -eq 0 && echo "PASS bad case eco2_changes_bad: the connect stage refuses it"

# Unwire: the old wires of every net whose pins changed
$(ECO2_LAYOUT_SUMS)/unwire: $(ECO2_CONNECT) flow/eco2_unwire.tcl flow/eco2_records.tcl FORCE
	$(checksum)

$(ECO2_UNWIRE): $(ECO2_LAYOUT_SUMS)/unwire
	$(call eco2_stage,unwire,$@)

# Route: incremental global routing and detailed routing of those nets
$(ECO2_LAYOUT_SUMS)/route: $(ECO2_UNWIRE) flow/eco2_route.tcl flow/eco2_records.tcl flow/grt_setup.tcl flow/hold_repair.tcl \
                           flow/sram_pin_access.tcl flow/config.mk tools/tools.mk tools/eco2_wiring.tcl FORCE
	$(checksum)

$(ECO2_ROUTE): $(ECO2_LAYOUT_SUMS)/route
	$(call eco2_stage,route,$@)

# Final database, DEF, netlist, SPEF and GDS of the variant, from the routed ECO as its fill stage.
# Fill stays as the start placed it, so the flow's fill stage does not run.
$(ECO2_LAYOUT_SUMS)/final: $(ECO2_ROUTE) flow/config.mk flow/final_setup.tcl FORCE
	$(checksum)

$(ECO2_GDS): $(ECO2_LAYOUT_SUMS)/final
	rm -f $(ECO2_RESULTS)/6_*
	cp $(ECO2_ROUTE) $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/5_0_eco2_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	@echo "ECO 2 final: log in $(ECO2_LAYOUT)/final.log"
	@$(ECO2_ORFS) do-6_report do-gds > $(ECO2_LAYOUT)/final.log 2>&1 || { tail -30 $(ECO2_LAYOUT)/final.log; exit 1; }
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	@ls -l $(ECO2_FINAL_DEF) $@

# Changed layers, the masks to make again: the base's final DEF against the ECO's, layer by
# layer. It fails if a cell moved or if a layer that carries only the power grid changed. Signals
# end at M7 (MAX_ROUTING_LAYER), so V7 and the M8 and M9 straps of flow/pdn.tcl hold no wire
# of theirs.
ECO2_POWER_LAYERS := V7 M8 V8 M9
ECO2_LAYERS       := $(ECO2_LAYOUT)/changed_layers.txt
CHANGED_LAYERS     = python3 eco2/changed_layers.py --lef $(firstword $(KIT_LEFS)) --power-only $(ECO2_POWER_LAYERS)

eco2-layers: $(ECO2_GDS)
	@$(CHANGED_LAYERS) --start $(FINAL_DEF) --final $(ECO2_FINAL_DEF) --out $(ECO2_LAYERS) > $(ECO2_LAYOUT)/changed_layers.log 2>&1; \
	  status=$$?; cat $(ECO2_LAYOUT)/changed_layers.log; exit $$status

# Each bad case must fail for its own reason
ECO2_LAYERS_BAD   := $(ECO2_LAYOUT)/bad_cases
ECO2_LAYERS_CASES := strap_moved:power-only.layer.M8.changed cell_moved:base.layers.changed.*spare_g00_inv_0 \
                     unreadable:cannot.read.*NETS.has.no.END

.PHONY: eco2-layers-bad-cases

eco2-layers-bad-cases: $(ECO2_GDS)
	@mkdir -p $(ECO2_LAYERS_BAD); failed=0; \
	for entry in $(ECO2_LAYERS_CASES); do \
	  case=$${entry%%:*}; pattern=$${entry#*:}; \
	  sed -f tests/cases/eco2_layers_$$case.sed $(ECO2_FINAL_DEF) > $(ECO2_LAYERS_BAD)/$$case.def; \
	  if cmp -s $(ECO2_FINAL_DEF) $(ECO2_LAYERS_BAD)/$$case.def; then \
	    echo "FAIL bad case $$case: no edit of $(ECO2_FINAL_DEF)"; failed=$$((failed + 1)); continue; fi; \
	  if $(CHANGED_LAYERS) --start $(FINAL_DEF) --final $(ECO2_LAYERS_BAD)/$$case.def --out $(ECO2_LAYERS_BAD)/$$case.txt \
	    > $(ECO2_LAYERS_BAD)/$$case.log 2>&1; then \
	    echo "FAIL bad case $$case: the changed-layers check passed it"; failed=$$((failed + 1)); \
	  elif grep -E "^FAIL changed layers: .*$$pattern" $(ECO2_LAYERS_BAD)/$$case.log; then \
	    echo "PASS bad case $$case: the changed-layers check rejects it"; \
	  else \
	    tail -3 $(ECO2_LAYERS_BAD)/$$case.log; echo "FAIL bad case $$case: rejected for another reason"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Whole sign-off of the ECO layout against release 1.2's final DEF, then the own checks on the
# ECO's database and netlist, and its changed layers; each runs whatever the others give. The
# spare cells are read back against release 1.2's list, from which the ECO took them, and against
# the change list, which says which of them are used.
ECO2_SIGNOFF_VARS = -D synth=$(ECO2_SYNTH) -D results=$(ECO2_RESULTS) -D start=$(FINAL_DEF)
ECO2_CHECK_VARS   = FINAL_ODB=$(ECO2_RESULTS)/6_final.odb FINAL_NETLIST=$(ECO2_RESULTS)/6_final.v \
                    FINAL_SPEF=$(ECO2_RESULTS)/6_final.spef FINAL_DEF=$(ECO2_FINAL_DEF) SYNTH_NETLIST=$(ECO2_NETLIST) \
                    SPARE_LIST=$(RESULTS)/spare_cells.txt CHECKS=build/checks/eco2 \
                    SPARE_CHANGES=$(ECO2_LAYOUT_CHANGES) SPARE_DERIVED=$(ECO2_PATCH)/derived.txt

.PHONY: signoff-eco2

signoff-eco2: $(ECO2_GDS) $(ECO2_NETLIST)
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) $(ECO2_SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco2 \
	  > $(SIGNOFF_OUT)/eco2.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_OUT)/eco2.log; \
	$(MAKE) --no-print-directory own-checks THREADS=$(SIGNOFF_THREADS) $(ECO2_CHECK_VARS) || status=1; \
	echo "=== changed layers"; \
	$(MAKE) --no-print-directory eco2-layers || status=1; \
	exit $$status

# Quick timing of both modes at SS, TT and FF, one session each, on release 1.2's final layout
# and on the ECO's, each with its own SPEF, and the worst paths through the changed nets
ECO2_LAYOUT_TIMING := $(ECO2_LAYOUT)/timing

.PHONY: eco2-timing

eco2-timing: $(ECO2_GDS)
	@mkdir -p $(ECO2_LAYOUT_TIMING)
	@$(foreach layout,base eco2,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	  LIBS='$(call corner_libs,$(corner))' ODB=$(if $(filter base,$(layout)),$(RESULTS),$(ECO2_RESULTS))/6_final.odb \
	  SPEF=$(if $(filter base,$(layout)),$(RESULTS),$(ECO2_RESULTS))/6_final.spef SDC=$(abspath constraints/$(mode).sdc) \
	  NETS=$(ECO2_LAYOUT_RECORD)/changed_nets.txt MODE=$(mode) CORNER=$(corner) LABEL=$(layout) \
	  REPORT=$(ECO2_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).rpt \
	  $(PNR) flow/eco2_timing.tcl > $(ECO2_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).log 2>&1 \
	  || { tail -5 $(ECO2_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).log; exit 1; }; \
	  grep '^ECO 2 timing:' $(ECO2_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).log;)))
