# Own checks of what the sign-off command does not measure, on the constraints of GRADE

include tools/simulate.mk

CHECKS        ?= build/checks
FINAL_ODB     ?= $(RESULTS)/6_final.odb
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_SPEF    ?= $(wildcard $(RESULTS)/6_final.spef)
SYNTH_NETLIST ?= $(NETLIST)
HOLD_CORNERS  ?= SS TT FF
HOLD_MODES    ?= func shift
HOLD_JOBS     ?= 3
HOLD_THREADS  ?= 1
HOLD_TIMEOUT  ?= 1800
CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES   ?= func shift
SPARE_LIST    ?= $(RESULTS)/spare_cells.txt
SPARE_CHANGES ?=
SPARE_DERIVED ?=
OUTLINE_CONFIG ?= flow/config.mk

OWN_CHECKS := hold-buffers vt-mix clock-trees utilization reset-sim scan-sim spare-cells
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock-tree-$(mode)-$(corner)))

.PHONY: own-checks $(OWN_CHECKS) check-bad-cases spare-list

# Libraries of one corner: the dated cell sets that the flow reads, then the SRAM's only view
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*))))) \
              $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# $(call own_check,NAME,COMMAND,REPORT_LINES): runs a check with its log in $(CHECKS), shows the
# lines that match REPORT_LINES, and passes only on exit 0 with a PASS line
define own_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |$(strip $(3))' $(CHECKS)/$(1).log; \
	  grep -qE '^(PASS|FAIL) ' $(CHECKS)/$(1).log || { tail -5 $(CHECKS)/$(1).log; \
	    echo "FAIL $(1): no verdict, exit $$status, log in $(CHECKS)/$(1).log"; }; \
	  test $$status -eq 0 && grep -q '^PASS ' $(CHECKS)/$(1).log
endef

LAYOUT_CHECK = FLOW_HOME=$(FLOW_HOME) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF)

# Every check runs, whatever the others give
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# 1. Hold buffers by cause against 8% of the standard-cell area, with the hand-off table.
# Each mode and corner is timed in a session of its own, a few at a time, and the merge fails
# on any session that left no complete file.
HOLD_FOLDER    = $(CHECKS)/hold_buffers
HOLD_SESSIONS := $(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES),hold-session-$(mode)-$(corner)))

hold-buffers:
	@rm -rf $(HOLD_FOLDER) && mkdir -p $(HOLD_FOLDER)
	@$(MAKE) --no-print-directory -k -j $(HOLD_JOBS) THREADS=$(HOLD_THREADS) $(HOLD_SESSIONS) || true
	$(call own_check,hold_buffers,python3 scripts/hold_table.py --database $(FINAL_ODB) --folder $(HOLD_FOLDER) \
	  --modes '$(HOLD_MODES)' --corners '$(HOLD_CORNERS)' --report $(CHECKS)/hold_buffers.rpt \
	  --table $(CHECKS)/hold_buffers_table.txt,^(cause|cross-domain|sram|scan|port|register|untimed|spare|functional|all cells|Standard-cell|Used spare) )

# A session that stops early or runs past the time-out leaves no file
hold-session-%:
	@$(LAYOUT_CHECK) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  SDC=$(call grade_sdc,$(word 1,$(subst -, ,$*)),$(GRADE)) LIBS='$(call corner_libs,$(word 2,$(subst -, ,$*)))' \
	  OUT=$(HOLD_FOLDER)/$*.txt timeout $(HOLD_TIMEOUT) $(PNR) scripts/hold_buffers.tcl > $(HOLD_FOLDER)/$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|Hold buffers) ' $(HOLD_FOLDER)/$*.log; \
	  test $$status -eq 0 || { rm -f $(HOLD_FOLDER)/$*.txt; echo "hold buffers $*: exit $$status, log in $(HOLD_FOLDER)/$*.log"; exit 1; }

# 2. SLVT share of the cells
vt-mix:
	$(call own_check,vt_mix,$(LAYOUT_CHECK) $(PNR) scripts/vt_mix.tcl,^Vt mix)

# 3. Insertion delay and skew in each mode at each corner, one session each
clock-trees:
	@$(MAKE) --no-print-directory -k $(CLOCK_RUNS)

clock-tree-%:
	$(call own_check,clock_trees_$(subst -,_,$*),$(LAYOUT_CHECK) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  SDC=$(call grade_sdc,$(word 1,$(subst -, ,$*)),$(GRADE)) LIBS='$(call corner_libs,$(word 2,$(subst -, ,$*)))' \
	  $(PNR) scripts/clock_trees.tcl,^(Clock trees|clock |core_clk|cap_clk|cfg_clk|scan_clk|Spare cells))

# 4. The 2:1 outline that RTL freeze fixed and the settings that sized it, with the utilization in it
utilization:
	$(call own_check,utilization,$(LAYOUT_CHECK) SYNTH_NETLIST=$(SYNTH_NETLIST) CONFIG=$(OUTLINE_CONFIG) $(PNR) scripts/utilization.tcl,\
	  ^(Outline|Floorplan|Layout):)

# 5. Control outputs known after reset, four states
reset-sim:
	$(call own_check,reset_sim,FLOW_HOME=$(FLOW_HOME) SIM_COMMAND='$(SIM_COMMAND)' python3 scripts/gate_sim.py reset \
	  --netlist $(FINAL_NETLIST) --folder $(CHECKS)/reset_sim,^(control outputs:|unknown at|scan_out\[[0-9]+\] comes))

# 6. Scan shift through every chain
scan-sim:
	$(call own_check,scan_sim,FLOW_HOME=$(FLOW_HOME) SIM_COMMAND='$(SIM_COMMAND)' python3 scripts/gate_sim.py scan \
	  --netlist $(FINAL_NETLIST) --folder $(CHECKS)/scan_sim,^(scan shift:|scan chains:|chain [0-9]+:))

# 7. Spare cells: the list read back against the final netlist, and the DEF for placement and rows.
# On the layout of a metal-only ECO, SPARE_CHANGES gives its change list: the spares it names are
# used and must sit on the nets it gives, and every other spare stays tied. SPARE_DERIVED gives
# the patch's figures, to which the count of used spares by master must come.
SPARE_ECO_ARGS = $(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES)) $(if $(SPARE_DERIVED),--derived $(SPARE_DERIVED))

spare-cells:
	$(call own_check,spare_cells,python3 flow/check_spares.py --list $(SPARE_LIST) --netlist $(FINAL_NETLIST) \
	  --def $(FINAL_DEF) $(addprefix --lef ,$(KIT_LEFS)) $(SPARE_ECO_ARGS),^(Spare|Tie nets|Reach|Scan chains|Problem))

# Spare-cell list of the final database, for metal-only ECOs. With SPARE_CHANGES the list gains a
# column of used and free spares; write it elsewhere than the list of the layout that the ECO started
# from, since the spare check reads that one.
SPARE_LIST_LOG = $(basename $(SPARE_LIST)).log

SPARE_LIST_OWN  = test "$(abspath $(SPARE_LIST))" != "$(abspath $(RESULTS)/spare_cells.txt)"

spare-list:
	@$(if $(SPARE_CHANGES),$(SPARE_LIST_OWN) || { echo "spare-list: give the ECO's list its own SPARE_LIST"; exit 1; })
	@mkdir -p $(dir $(SPARE_LIST))
	@ODB=$(FINAL_ODB) OUT=$(SPARE_LIST) CHANGES=$(SPARE_CHANGES) $(PNR) flow/spare_list.tcl > $(SPARE_LIST_LOG) 2>&1 \
	  || { tail -3 $(SPARE_LIST_LOG); exit 1; }
	@grep '^Spare list:' $(SPARE_LIST_LOG)

# Bad inputs: each check must reject the database or netlist that one case in tests/cases spoils,
# and for that case's reason
BAD_CASES := $(CHECKS)/bad_cases
BAD_CASE_RUNS := hold_heavy slvt_heavy late_sram_clock tall_outline outline_resized reg_ack_unknown stuck_scan_enable \
                 spare_flop_unclocked spares_none spares_missing spares_gated_clock \
                 $(if $(SPARE_CHANGES),eco_spare_left_on_tie eco_free_spare_connected)

check-bad-cases:
	@passed=0; failed=0; \
	for case in $(BAD_CASE_RUNS); do \
	  echo "=== $$case"; \
	  if $(MAKE) --no-print-directory bad-case-$$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "check-bad-cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# $(call bad_input,CASE): the final database with the case's edit, as CASE.odb and CASE.v
define bad_input
	@mkdir -p $(BAD_CASES)
	@FLOW_HOME=$(FLOW_HOME) ODB=$(FINAL_ODB) CASE=tests/cases/$(1).tcl OUT=$(BAD_CASES)/$(1) $(PNR) tests/apply_case.tcl \
	  > $(BAD_CASES)/$(1).log 2>&1 || { tail -5 $(BAD_CASES)/$(1).log; echo "FAIL bad case $(1): no bad input"; exit 1; }
	@grep '^Case:' $(BAD_CASES)/$(1).log
endef

# $(call reject,CASE,CHECK,VARIABLES,PATTERN): the check fails on the case's input with PATTERN in its output
define reject
	@if $(MAKE) --no-print-directory $(2) $(3) FINAL_SPEF= CHECKS=$(BAD_CASES)/$(1) > $(BAD_CASES)/$(1).out 2>&1; then \
	  cat $(BAD_CASES)/$(1).out; echo "FAIL bad case $(1): $(2) passed it"; exit 1; fi
	@grep -E '$(4)' $(BAD_CASES)/$(1).out \
	  || { cat $(BAD_CASES)/$(1).out; echo "FAIL bad case $(1): $(2) failed for another reason"; exit 1; }
	@echo "PASS bad case $(1): $(2) rejects it"
endef

# $(call edited,INPUT,EDITED,COMMAND): EDITED from INPUT by COMMAND, which must change it
define edited
	@mkdir -p $(BAD_CASES)
	@$(3) && ! cmp -s $(1) $(2) || { echo "FAIL bad case $(notdir $(basename $(2))): no edit of $(1)"; exit 1; }
endef

bad-case-hold_heavy:
	$(call bad_input,hold_heavy)
	$(call reject,hold_heavy,hold-buffers,FINAL_ODB=$(BAD_CASES)/hold_heavy.odb,^FAIL hold buffers: .* of standard-cell area)

bad-case-slvt_heavy:
	$(call bad_input,slvt_heavy)
	$(call reject,slvt_heavy,vt-mix,FINAL_ODB=$(BAD_CASES)/slvt_heavy.odb,^FAIL SLVT share)

bad-case-late_sram_clock:
	$(call bad_input,late_sram_clock)
	$(call reject,late_sram_clock,clock-tree-func-FF,FINAL_ODB=$(BAD_CASES)/late_sram_clock.odb,^FAIL clock trees func FF: .*core_clk skew)

bad-case-tall_outline:
	$(call bad_input,tall_outline)
	$(call reject,tall_outline,utilization,FINAL_ODB=$(BAD_CASES)/tall_outline.odb,^FAIL utilization: (.*, )?outline [0-9.]+:1)

OUTLINE_RESIZED := ^FAIL utilization: settings: utilization 55%, the specification.s 53%, settings: CTE_DIE_HEIGHT 97.200 um

bad-case-outline_resized:
	$(call edited,$(OUTLINE_CONFIG),$(BAD_CASES)/outline_resized.mk,\
	  sed -f tests/cases/outline_resized.sed $(OUTLINE_CONFIG) > $(BAD_CASES)/outline_resized.mk)
	$(call reject,outline_resized,utilization,OUTLINE_CONFIG=$(BAD_CASES)/outline_resized.mk,$(OUTLINE_RESIZED))

bad-case-reg_ack_unknown:
	$(call bad_input,reg_ack_unknown)
	$(call reject,reg_ack_unknown,reset-sim,FINAL_NETLIST=$(BAD_CASES)/reg_ack_unknown.v,^FAIL control outputs: .*reg_ack)

bad-case-stuck_scan_enable:
	$(call bad_input,stuck_scan_enable)
	$(call reject,stuck_scan_enable,scan-sim,FINAL_NETLIST=$(BAD_CASES)/stuck_scan_enable.v,^chain 5: )

UNCLOCKED_FLOP        := ^FAIL clock trees func FF: .*1 of 128 spare flops reached by no clock of the func mode, such as spare_g00_flop_0/CLK
MISSING_SPARE_PROBLEM := ^Problem: spare_g31_nand2_1 is in the netlist but not in the list
GATED_CLOCK_PROBLEM   := ^Problem: clock of spare_g[0-9]+_flop_[01] comes from .*/GCLK .ICG.*, not from a core_clk or cap_clk mux

bad-case-spare_flop_unclocked:
	$(call bad_input,spare_flop_unclocked)
	$(call reject,spare_flop_unclocked,clock-tree-func-FF,FINAL_ODB=$(BAD_CASES)/spare_flop_unclocked.odb,$(UNCLOCKED_FLOP))

bad-case-spares_none:
	$(call edited,$(FINAL_NETLIST),$(BAD_CASES)/spares_none.v,\
	  sed -f tests/cases/spares_none.sed $(FINAL_NETLIST) > $(BAD_CASES)/spares_none.v)
	$(call reject,spares_none,spare-cells,FINAL_NETLIST=$(BAD_CASES)/spares_none.v,^FAIL spare cells: no spare cells)

bad-case-spares_missing:
	$(call edited,$(SPARE_LIST),$(BAD_CASES)/spares_missing.txt,\
	  sed -f tests/cases/spares_missing.sed $(SPARE_LIST) > $(BAD_CASES)/spares_missing.txt)
	$(call reject,spares_missing,spare-cells,SPARE_LIST=$(BAD_CASES)/spares_missing.txt,$(MISSING_SPARE_PROBLEM))

bad-case-spares_gated_clock:
	$(call edited,$(FINAL_NETLIST),$(BAD_CASES)/spares_gated_clock.v,\
	  python3 tests/cases/spares_gated_clock.py $(FINAL_NETLIST) $(BAD_CASES)/spares_gated_clock.v)
	$(call reject,spares_gated_clock,spare-cells,FINAL_NETLIST=$(BAD_CASES)/spares_gated_clock.v,$(GATED_CLOCK_PROBLEM))

# On the ECO layout, with its change list: a used spare's input left on its tie net, and a free
# spare wired to a net of the patch
TIE_LEFT_PROBLEM       := ^Problem: A1 of used spare spare_g06_oai22_0 is still on its tie net spare_g06_high, the change list puts it on eco_11
FREE_CONNECTED_PROBLEM := ^Problem: input A of spare_g00_nand2_0 is on eco_0, not .*, though it is a free spare

bad-case-eco_spare_left_on_tie bad-case-eco_free_spare_connected: bad-case-%:
	@test -n "$(SPARE_CHANGES)" || { echo "FAIL bad case $*: no change list (SPARE_CHANGES) for the ECO layout"; exit 1; }
	$(call edited,$(FINAL_NETLIST),$(BAD_CASES)/$*.v,sed -f tests/cases/$*.sed $(FINAL_NETLIST) > $(BAD_CASES)/$*.v)
	$(call reject,$*,spare-cells,FINAL_NETLIST=$(BAD_CASES)/$*.v,$(if $(filter eco_spare_left_on_tie,$*),$(TIE_LEFT_PROBLEM),$(FREE_CONNECTED_PROBLEM)))

# The hold-buffer check on the ECO layout with one spare hold cell connected: it must count as a
# functional hold cell under the cause of its path. No ECO uses one yet, so this case shows the path.
.PHONY: spare-hold-case

spare-hold-case:
	$(call bad_input,eco_spare_hold_used)
	@$(MAKE) --no-print-directory hold-buffers FINAL_ODB=$(abspath $(BAD_CASES))/eco_spare_hold_used.odb FINAL_SPEF= \
	  CHECKS=$(BAD_CASES)/eco_spare_hold_used > $(BAD_CASES)/eco_spare_hold_used.out 2>&1 \
	  || { tail -5 $(BAD_CASES)/eco_spare_hold_used.out; echo "FAIL spare-hold-case: the hold-buffer check failed"; exit 1; }
	@grep -E '^Used spare cells [0-9]+, .* 1 of them hold cells, counted under their causes: spare_g09_hb4_0$$' \
	  $(BAD_CASES)/eco_spare_hold_used.out \
	  || { echo "FAIL spare-hold-case: spare_g09_hb4_0 is not counted as a used hold cell"; exit 1; }
	@echo "PASS spare-hold-case: the connected spare hold cell counts as a functional hold cell"

