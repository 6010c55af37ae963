# Trial placement at other core_clk and cap_clk periods, from run-time copies of the constraints

TRIAL             = build/trial
TRIAL_CONSTRAINTS = $(TRIAL)/constraints
TRIAL_REPORT      = $(TRIAL)/report
TRIAL_SESSIONS    = $(TRIAL_REPORT)/sessions
TRIAL_RESULTS     = $(abspath $(TRIAL)/flow)/results/asap7/$(TOP)/base
TRIAL_ODB        ?= $(TRIAL_RESULTS)/3_3_place_gp.odb

# The stages take their folders and constraints from the command line of a make of their own,
# which overrides the Makefile's settings, so build/flow and build/synth are never touched.
TRIAL_FLOW_VARS = BUILD=$(TRIAL)/flow SYNTH=$(TRIAL)/synth FLOW_SDC=$(TRIAL_CONSTRAINTS)/flow.sdc

.PHONY: trial trial-constraints trial-report trial-bad-case

trial-constraints:
	@test -n "$(TRIAL_CORE_PERIOD)" -a -n "$(TRIAL_CAP_PERIOD)" \
	  || { echo "trial: give both periods in ps, such as TRIAL_CORE_PERIOD=833 TRIAL_CAP_PERIOD=1666"; exit 1; }
	@python3 flow/trial_constraints.py --core-period $(TRIAL_CORE_PERIOD) --cap-period $(TRIAL_CAP_PERIOD) \
	  --source constraints --out $(TRIAL_CONSTRAINTS)

# Synthesis, floorplan, spares and global placement, then the report
trial: trial-constraints
	@$(MAKE) --no-print-directory $(TRIAL_FLOW_VARS) synth floorplan spares $(TRIAL_RESULTS)/3_3_place_gp.def
	@$(MAKE) --no-print-directory trial-report

# Timing of the placed trial in the functional mode: setup at SS, hold at TT and FF.
# $(call trial_session,CORNER,CHECK,LIBRARIES)
define trial_session
	@CORNER=$(1) CHECK=$(2) LIBS='$(3)' ODB=$(TRIAL_ODB) SDC=$(abspath $(TRIAL_CONSTRAINTS)/func.sdc) \
	  FLOW_HOME=$(FLOW_HOME) OUT=$(TRIAL_SESSIONS) $(PNR) flow/trial_report.tcl > $(TRIAL_SESSIONS)/$(1).log 2>&1 \
	  || { tail -5 $(TRIAL_SESSIONS)/$(1).log; \
	       echo "trial-report: the $(1) session failed, log in $(TRIAL_SESSIONS)/$(1).log"; exit 1; }
	@grep '^Trial $(2) $(1):' $(TRIAL_SESSIONS)/$(1).log
endef

trial-report:
	@test -s $(TRIAL_CONSTRAINTS)/func.sdc \
	  || { echo "trial-report: no constraints in $(TRIAL_CONSTRAINTS), see trial-constraints"; exit 1; }
	@test -s $(TRIAL_ODB) || { echo "trial-report: no placed database $(TRIAL_ODB)"; exit 1; }
	@rm -rf $(TRIAL_REPORT) && mkdir -p $(TRIAL_SESSIONS)
	@head -1 $(TRIAL_CONSTRAINTS)/func.sdc
	$(call trial_session,SS,setup,$(SLOW_LIBS))
	$(call trial_session,TT,hold,$(call corner_libs,TT))
	$(call trial_session,FF,hold,$(call corner_libs,FF))
	@python3 flow/trial_paths.py --sessions $(TRIAL_SESSIONS) --out $(TRIAL_REPORT)

# The copies must be refused when the core_clk period has left its set line in the grade file
TRIAL_BAD_CASE = $(TRIAL)/bad_case

trial-bad-case:
	@rm -rf $(TRIAL_BAD_CASE) && mkdir -p $(TRIAL_BAD_CASE)/source
	@cp constraints/*.sdc $(TRIAL_BAD_CASE)/source
	@sed -i -f tests/cases/trial_constraints_missing_period.sed $(TRIAL_BAD_CASE)/source/grade_941.sdc
	@! cmp -s constraints/grade_941.sdc $(TRIAL_BAD_CASE)/source/grade_941.sdc \
	  || { echo "trial-bad-case: FAIL the edit changed nothing"; exit 1; }
	@! python3 flow/trial_constraints.py --core-period 833 --cap-period 1666 --source $(TRIAL_BAD_CASE)/source \
	  --out $(TRIAL_BAD_CASE)/constraints > $(TRIAL_BAD_CASE)/run.log 2>&1 \
	  || { echo "trial-bad-case: FAIL the spoiled constraints were copied"; exit 1; }
	@cat $(TRIAL_BAD_CASE)/run.log
	@grep -q 'core_clk period found 0 times' $(TRIAL_BAD_CASE)/run.log \
	  || { echo "trial-bad-case: FAIL rejected for another reason"; exit 1; }
	@test ! -e $(TRIAL_BAD_CASE)/constraints || { echo "trial-bad-case: FAIL copies were written"; exit 1; }
	@echo "trial-bad-case: PASS, the copies were refused because the core_clk period was not found"
