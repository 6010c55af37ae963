# ECO 1, the record-kind mask, on the routed database of release 1.0
#
# The 1.0 RTL and testbench stay as they are. Their patched copies live in build/eco/src, and
# every ECO stage reads the 1.0 results that the main flow rebuilds.

include tools/eco_tools.mk

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_SUMS     := $(ECO)/sums
ECO_SYNTH    := $(ECO)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_CONFIG   := signoff/$(TOP)_eco1.toml
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAMP    := $(ECO_SRC)/applied

.PHONY: eco-sources eco-synth eco-function

# Patched copies of the RTL and testbench
eco-sources: $(ECO_STAMP)

$(ECO_SUMS)/sources: rtl/*.sv tb/*.sv $(ECO_PATCHES) FORCE
	$(checksum)

$(ECO_STAMP): $(ECO_SUMS)/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test ! -s $$patch || patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL): $(ECO_STAMP)

# Synthesis of the patched RTL with the block's own script and constraints
eco-synth: $(ECO_NETLIST)

$(ECO_SUMS)/synth: $(ECO_STAMP) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL)
$(ECO_NETLIST): $(ECO_SUMS)/synth
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH))

# Design, testbench, coverage and mutants of the patched copies
eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(ECO_FUNCTION_CHECKS) --out build/signoff/eco1_function

ECO_FUNCTION_CHECKS ?= design,bench,coverage,mutants

# The patch: changed points by proof, the new logic back to nets proved equal to 1.0 nets, and
# the 1.0 gates that it leaves without loads
ECO_PATCH := $(ECO)/patch
ECO_CHANGES := $(ECO_PATCH)/eco1_changes.txt

.PHONY: eco-patch eco-layout

eco-patch: $(ECO_CHANGES)

$(ECO_SUMS)/patch: $(NETLIST) $(ECO_NETLIST) $(FINAL_GDS) eco/derive_patch.py eco/logic.py flow/net_arrival.tcl FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(NETLIST) $(ECO_NETLIST) $(RESULTS)/6_final.v $(FINAL_DEF) $(RESULTS)/6_final.spef eco/derive_patch.py \
	  eco/logic.py flow/net_arrival.tcl tools/eco_tools.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Arrival of every 1.0 net at SS, so that no cut point is too late for the logic copied behind it,
# and the copied logic synthesized again for those arrivals
ECO_DERIVE = --before $(NETLIST) --after $(ECO_NETLIST) --layout $(RESULTS)/6_final.v --def $(FINAL_DEF) \
             --arrival $(ECO_PATCH)/arrival.txt --out $(ECO_PATCH)

$(ECO_CHANGES): $(ECO_SUMS)/patch
	rm -f $(ECO_PATCH)/*.txt && mkdir -p $(ECO_PATCH)
	@ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(abspath constraints/func.sdc) \
	  LIBS='$(call corner_libs,SS)' OUT=$(ECO_PATCH)/arrival.txt $(PNR) flow/net_arrival.tcl > $(ECO)/arrival.log 2>&1 \
	  || { tail -20 $(ECO)/arrival.log; exit 1; }
	python3 eco/derive_patch.py $(ECO_DERIVE) > $(ECO)/patch_module.log 2>&1 || { tail -20 $(ECO)/patch_module.log; exit 1; }
	@grep '^Patch module:' $(ECO)/patch_module.log
	$(call synthesize_patch,$(ECO_PATCH))
	python3 eco/derive_patch.py $(ECO_DERIVE) --patch-netlist $(ECO_PATCH)/patch_synth.v > $(ECO)/patch.log 2>&1 \
	  || { tail -20 $(ECO)/patch.log; exit 1; }
	@grep -v 'by master' $(ECO)/patch.log

# The ECO stage on a copy of the 1.0 final database in two passes, each with the flow's final
# stages: the edit, then timing repair of the routed edit with its own parasitics
ECO_EDIT    := $(WORK)/results/asap7/$(TOP)/eco1_edit
ECO_RESULTS := $(WORK)/results/asap7/$(TOP)/eco1
ECO_RECORD  := $(ECO)/record
ECO_GDS     := $(ECO_RESULTS)/6_final.gds
ECO_DEF     := $(ECO_RESULTS)/6_final.def
ECO_HOLD_MARGIN ?= -0.5
ECO_FROZEN  := signoff/$(TOP)_eco1_frozen.toml

# $(call eco_pass,PASS,VARIANT,START_FOLDER,SPEF)
define eco_pass
	rm -rf $(WORK)/results/asap7/$(TOP)/$(2) $(ECO_RECORD)/$(1) && mkdir -p $(WORK)/results/asap7/$(TOP)/$(2) $(ECO_RECORD)/$(1)
	cp $(3)/6_final.odb $(WORK)/results/asap7/$(TOP)/$(2)/6_0_start.odb
	cp $(3)/6_final.sdc $(WORK)/results/asap7/$(TOP)/$(2)/6_0_start.sdc
	@echo "ECO 1 $(1) pass: log in $(ECO)/$(1).log"
	@$(ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=5_eco1_$(1) CTE_ECO_PASS=$(1) \
	  CTE_ECO_START=6_0_start CTE_ECO_CHANGES=$(abspath $(ECO_CHANGES)) CTE_ECO_SPEF=$(abspath $(4)) \
	  CTE_ECO_RECORD=$(abspath $(ECO_RECORD)/$(1)) CTE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(CTE_ECO_REPAIR_OPTIONS) run > $(ECO)/$(1).log 2>&1
	@test -s $(WORK)/results/asap7/$(TOP)/$(2)/5_route.odb && ! grep -E '^\[ERROR|^Error' $(ECO)/$(1).log \
	  || { tail -30 $(ECO)/$(1).log; exit 1; }
	@grep -E '^ECO (cells|scan):|^worst slack' $(ECO)/$(1).log
	@echo "ECO 1 $(1) pass, final stages: log in $(ECO)/$(1)_final.log"
	@$(ORFS) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(5) > $(ECO)/$(1)_final.log 2>&1 \
	  || { tail -30 $(ECO)/$(1)_final.log; exit 1; }
endef

.PHONY: eco-frozen picture-eco

eco-layout: $(ECO_GDS)

$(ECO_SUMS)/layout: $(ECO_CHANGES) $(FINAL_GDS) flow/eco1.tcl flow/hold_repair.tcl flow/sram_pin_access.tcl flow/config.mk FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO_CHANGES) $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco1.tcl flow/hold_repair.tcl \
	  flow/sram_pin_access.tcl flow/config.mk tools/eco_repair.tcl; echo "$(ECO_HOLD_MARGIN)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_EDIT)/6_final.odb: $(ECO_SUMS)/layout
	$(call eco_pass,edit,eco1_edit,$(RESULTS),$(RESULTS)/6_final.spef)

$(ECO_GDS): $(ECO_EDIT)/6_final.odb
	$(call eco_pass,repair,eco1,$(ECO_EDIT),$(ECO_EDIT)/6_final.spef,do-gds)
	@ls -l $(ECO_DEF) $@

# The frozen check's exceptions, which the ECO's sign-off configuration includes; a layout that
# differs from the committed list fails here
eco-frozen: $(ECO_GDS)
	@python3 eco/frozen_list.py --start $(FINAL_DEF) --final $(ECO_DEF) --out $(ECO)/frozen.toml --added $(ECO)/added.txt
	@cmp -s $(ECO)/frozen.toml $(ECO_FROZEN) || { cp $(ECO)/frozen.toml $(ECO_FROZEN); \
	  echo "eco-frozen: $(ECO_FROZEN) differed from this layout and is written again; commit it"; exit 1; }

# Sign-off of the ECO layout, and the own checks on it
ECO_SIGNOFF_VARS = -D synth=$(ECO_SYNTH) -D results=$(ECO_RESULTS) -D start=$(FINAL_DEF)
ECO_CHECK_VARS   = FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
                   FINAL_SPEF=$(ECO_RESULTS)/6_final.spef SYNTH_NETLIST=$(ECO_NETLIST) CHECKS=build/checks/eco1

# Picture of the ECO layout with the cells that it added
picture-eco: eco-frozen
	@mkdir -p $(PICTURE_WORK)
	@QT_QPA_PLATFORM=offscreen STYLE=eco ECO_CELLS=$(abspath $(ECO)/added.txt) DEF=$(ECO_DEF) LEFS='$(KIT_LEFS)' \
	  IMAGE=$(abspath $(PICTURE_WORK))/eco.ppm openroad -exit -no_init flow/picture.tcl > $(PICTURE_WORK)/eco.log 2>&1 \
	  || { tail $(PICTURE_WORK)/eco.log; exit 1; }
	@grep '^Picture:' $(PICTURE_WORK)/eco.log
	@python3 flow/png_palette.py $(PICTURE_WORK)/eco.ppm runs/$(TOP)_eco1.png
