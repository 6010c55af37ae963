# ECO layout: the change list wired into the base layout's routed database in metal and vias
# alone, as the flow variant eco. The base variant's results are only read.

ECO_LAYOUT         := build/eco/layout
ECO_LAYOUT_SUMS    := $(ECO_LAYOUT)/sums
ECO_LAYOUT_RECORD  := $(ECO_LAYOUT)/record
ECO_LAYOUT_CHANGES ?= build/eco/patch/changes.txt
ECO_RESULTS        := $(WORK)/results/asap7/$(TOP)/eco
ECO_CONNECT        := $(ECO_RESULTS)/5_1_eco_connect.odb
ECO_UNWIRE         := $(ECO_RESULTS)/5_2_eco_unwire.odb
ECO_ROUTE          := $(ECO_RESULTS)/5_3_eco_route.odb
ECO_FINAL_DEF      := $(ECO_RESULTS)/6_final.def
ECO_GDS            := $(ECO_RESULTS)/6_final.gds

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco CTE_ECO_START=5_0_eco_start \
            CTE_ECO_CHANGES=$(abspath $(ECO_LAYOUT_CHANGES)) CTE_ECO_RECORD=$(abspath $(ECO_LAYOUT_RECORD))

.PHONY: eco-layout eco-layers eco-connect-bad-case

eco-layout: $(ECO_GDS) eco-layers

# $(call eco_stage,STAGE,DATABASE): one stage's script in the flow's environment; the stage
# passes only if it wrote its database
define eco_stage
	rm -f $(2)
	@mkdir -p $(ECO_LAYOUT)
	@echo "ECO $(1): log in $(ECO_LAYOUT)/$(1).log"
	@$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_$(1).tcl) RUN_LOG_NAME_STEM=5_eco_$(1) > $(ECO_LAYOUT)/$(1).log 2>&1; \
	  grep -E '^ECO $(1):' $(ECO_LAYOUT)/$(1).log; \
	  test -s $(2) || { tail -20 $(ECO_LAYOUT)/$(1).log; exit 1; }
endef

# Connect: a copy of the base's final database and constraints is the start
$(ECO_LAYOUT_SUMS)/connect: $(ECO_LAYOUT_CHANGES) $(FINAL_GDS) flow/eco_connect.tcl flow/eco_records.tcl flow/config.mk FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_LAYOUT_CHANGES) $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/eco_connect.tcl \
	  flow/eco_records.tcl flow/config.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_CONNECT): $(ECO_LAYOUT_SUMS)/connect
	rm -rf $(ECO_RESULTS) $(ECO_LAYOUT_RECORD) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	$(call eco_stage,connect,$@)

# The connect stage must refuse a change list with a fault on each line, and name every fault.
# It runs in a variant of its own, from a copy of the base layout's final database, so it needs
# no ECO.
ECO_BAD_CHANGES := tests/cases/eco_changes_bad.txt
ECO_BAD_RECORD  := $(ECO_LAYOUT)/bad_changes
ECO_BAD_FAULTS  := no.cell.spare_g99_inv_0 no.signal.pin.Z no.signal.pin.VDD no.net.no_such_net VSS.is.a.supply.net \
                    spare_g00_nor2_0.A.is.on.spare_g00_low.already spare_g00_xor2_0.A.is.connected.already \
                    no.net.eco_bad.0 not..connect.INSTANCE.PIN.NET

ECO_BAD_RESULTS := $(WORK)/results/asap7/$(TOP)/eco_bad_changes

eco-connect-bad-case: $(FINAL_GDS)
	@rm -rf $(ECO_BAD_RECORD) $(ECO_BAD_RESULTS) && mkdir -p $(ECO_BAD_RECORD) $(ECO_BAD_RESULTS)
	@cp $(RESULTS)/6_final.odb $(ECO_BAD_RESULTS)/5_0_eco_start.odb
	@cp $(RESULTS)/6_final.sdc $(ECO_BAD_RESULTS)/5_0_eco_start.sdc
	@$(ORFS) FLOW_VARIANT=eco_bad_changes CTE_ECO_START=5_0_eco_start CTE_ECO_CHANGES=$(abspath $(ECO_BAD_CHANGES)) \
	  CTE_ECO_RECORD=$(abspath $(ECO_BAD_RECORD)) run RUN_SCRIPT=$(abspath flow/eco_connect.tcl) \
	  RUN_LOG_NAME_STEM=5_eco_connect > $(ECO_BAD_RECORD)/connect.log 2>&1; \
	test ! -e $(ECO_BAD_RESULTS)/5_1_eco_connect.odb \
	  || { echo "FAIL bad case eco_changes_bad: the connect stage took it"; exit 1; }; \
	failed=0; \
	for fault in $(ECO_BAD_FAULTS); do \
	  grep -E "^ECO connect: line [0-9]+: .*$$fault" $(ECO_BAD_RECORD)/connect.log \
	    || { echo "FAIL bad case eco_changes_bad: no fault $$fault"; failed=1; }; \
	done; \
	grep -E 'ECO connect: 9 faults' $(ECO_BAD_RECORD)/connect.log || failed=1; \
	test $$failed -eq 0 && echo "PASS bad case eco_changes_bad: the connect stage refuses it"

# Unwire: the old wires of every net whose pins changed
$(ECO_LAYOUT_SUMS)/unwire: $(ECO_CONNECT) flow/eco_unwire.tcl flow/eco_records.tcl FORCE
	$(checksum)

$(ECO_UNWIRE): $(ECO_LAYOUT_SUMS)/unwire
	$(call eco_stage,unwire,$@)

# Route: incremental global routing and detailed routing of those nets
$(ECO_LAYOUT_SUMS)/route: $(ECO_UNWIRE) flow/eco_route.tcl flow/eco_records.tcl flow/grt_setup.tcl flow/hold_repair.tcl \
                           flow/sram_pin_access.tcl flow/config.mk tools/tools.mk tools/eco_wiring.tcl FORCE
	$(checksum)

$(ECO_ROUTE): $(ECO_LAYOUT_SUMS)/route
	$(call eco_stage,route,$@)

# Final database, DEF, netlist, SPEF and GDS of the variant, from the routed ECO as its fill stage.
# Fill stays as the start placed it, so the flow's fill stage does not run.
$(ECO_LAYOUT_SUMS)/final: $(ECO_ROUTE) flow/config.mk flow/final_setup.tcl FORCE
	$(checksum)

$(ECO_GDS): $(ECO_LAYOUT_SUMS)/final
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_ROUTE) $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_0_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@echo "ECO final: log in $(ECO_LAYOUT)/final.log"
	@$(ECO_ORFS) do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 || { tail -30 $(ECO_LAYOUT)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@ls -l $(ECO_FINAL_DEF) $@

# Changed layers, the masks to make again: the base's final DEF against the ECO's, layer by
# layer. It fails if a cell moved or if a layer that carries only the power grid changed. Signals
# end at M7 (MAX_ROUTING_LAYER), so V7 and the M8 and M9 straps of flow/pdn.tcl hold no wire
# of theirs.
ECO_POWER_LAYERS := V7 M8 V8 M9
ECO_LAYERS       := $(ECO_LAYOUT)/changed_layers.txt
CHANGED_LAYERS     = python3 eco/changed_layers.py --lef $(firstword $(KIT_LEFS)) --power-only $(ECO_POWER_LAYERS)

eco-layers: $(ECO_GDS)
	@$(CHANGED_LAYERS) --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --out $(ECO_LAYERS) > $(ECO_LAYOUT)/changed_layers.log 2>&1; \
	  status=$$?; cat $(ECO_LAYOUT)/changed_layers.log; exit $$status

# Each bad case must fail for its own reason. A case is the base layout's final DEF with one edit,
# against the same DEF unedited, so it needs no ECO.
ECO_LAYERS_BAD   := $(ECO_LAYOUT)/bad_cases
ECO_LAYERS_CASES := strap_moved:power-only.layer.M8.changed cell_moved:base.layers.changed.*spare_g00_inv_0 \
                     unreadable:cannot.read.*NETS.has.no.END

.PHONY: eco-layers-bad-cases

eco-layers-bad-cases: $(FINAL_GDS)
	@mkdir -p $(ECO_LAYERS_BAD); failed=0; \
	for entry in $(ECO_LAYERS_CASES); do \
	  case=$${entry%%:*}; pattern=$${entry#*:}; \
	  sed -f tests/cases/eco_layers_$$case.sed $(FINAL_DEF) > $(ECO_LAYERS_BAD)/$$case.def; \
	  if cmp -s $(FINAL_DEF) $(ECO_LAYERS_BAD)/$$case.def; then \
	    echo "FAIL bad case $$case: no edit of $(FINAL_DEF)"; failed=$$((failed + 1)); continue; fi; \
	  if $(CHANGED_LAYERS) --start $(FINAL_DEF) --final $(ECO_LAYERS_BAD)/$$case.def --out $(ECO_LAYERS_BAD)/$$case.txt \
	    > $(ECO_LAYERS_BAD)/$$case.log 2>&1; then \
	    echo "FAIL bad case $$case: the changed-layers check passed it"; failed=$$((failed + 1)); \
	  elif grep -E "^FAIL changed layers: .*$$pattern" $(ECO_LAYERS_BAD)/$$case.log; then \
	    echo "PASS bad case $$case: the changed-layers check rejects it"; \
	  else \
	    tail -3 $(ECO_LAYERS_BAD)/$$case.log; echo "FAIL bad case $$case: rejected for another reason"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Whole sign-off of the ECO layout against the base layout's final DEF, then the own checks on the
# ECO's database and netlist, and its changed layers; each runs whatever the others give. The
# spare cells are read back against the base layout's list, from which the ECO took them, and against
# the change list, which says which of them are used.
ECO_SIGNOFF_VARS = -D synth=$(ECO_SYNTH) -D results=$(ECO_RESULTS) -D start=$(FINAL_DEF)
ECO_CHECK_VARS   = FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
                    FINAL_SPEF=$(ECO_RESULTS)/6_final.spef FINAL_DEF=$(ECO_FINAL_DEF) SYNTH_NETLIST=$(ECO_NETLIST) \
                    SPARE_LIST=$(RESULTS)/spare_cells.txt CHECKS=build/checks/eco \
                    SPARE_CHANGES=$(ECO_LAYOUT_CHANGES) SPARE_DERIVED=$(ECO_PATCH)/derived.txt MODE_SDC=$(ECO_MODE_SDC)

.PHONY: signoff-eco

signoff-eco: $(ECO_GDS) $(ECO_NETLIST)
	@test -s "$(ECO_CONFIG)" || { echo "signoff-eco: give the ECO's sign-off configuration as ECO_CONFIG"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco \
	  > $(SIGNOFF_OUT)/eco.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_OUT)/eco.log; \
	$(MAKE) --no-print-directory own-checks THREADS=$(SIGNOFF_THREADS) $(ECO_CHECK_VARS) || status=1; \
	echo "=== changed layers"; \
	$(MAKE) --no-print-directory eco-layers || status=1; \
	exit $$status

# Quick timing of both modes at SS, TT and FF, one session each, on the base layout
# and on the ECO's, each with its own SPEF, and the worst paths through the changed nets
ECO_LAYOUT_TIMING := $(ECO_LAYOUT)/timing

.PHONY: eco-timing

eco-timing: $(ECO_GDS)
	@mkdir -p $(ECO_LAYOUT_TIMING)
	@$(foreach layout,base eco,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	  LIBS='$(call corner_libs,$(corner))' ODB=$(if $(filter base,$(layout)),$(RESULTS),$(ECO_RESULTS))/6_final.odb \
	  SPEF=$(if $(filter base,$(layout)),$(RESULTS),$(ECO_RESULTS))/6_final.spef SDC=$(call eco_sdc,$(mode)) \
	  NETS=$(ECO_LAYOUT_RECORD)/changed_nets.txt MODE=$(mode) CORNER=$(corner) LABEL=$(layout) \
	  REPORT=$(ECO_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).rpt \
	  $(PNR) flow/eco_timing.tcl > $(ECO_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).log; exit 1; }; \
	  grep '^ECO timing:' $(ECO_LAYOUT_TIMING)/$(layout)_$(mode)_$(corner).log;)))

# Every bad case of the ECO scripts. The patch proof's and the spare check's cases need an ECO's
# change list and layout; tests/cases/eco_dry_run.patch gives one (ECO_RTL_PATCH).
.PHONY: eco-bad-cases

eco-bad-cases: $(ECO_GDS)
	@passed=0; failed=0; \
	for step in eco-connect-bad-case eco-layers-bad-cases eco-patch-bad-case eco-grade-bad-case; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for step in check-bad-cases spare-hold-case; do \
	  echo "=== $$step on the ECO layout"; \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco-bad-cases: $$passed passed, $$failed failed"; test $$failed -eq 0
