# Unit benches: module-level runs in the simulator, outside the sign-off's bench

UNIT_WORK    ?= build/units
UNIT_THREADS ?= 2

.PHONY: units unit-record-queue-gates unit-bad-cases unit-bad-record-queue-out-gate

units: unit-record-queue-gates dram-select-unit

# $(call unit_run,NAME,TOP,FILES[,PLUSARGS]): one run in the simulator, with its log in $(UNIT_WORK).
# The run passes on exit 0 with a BENCH PASS line and no BENCH FAIL line, and NAME.verdict says
# which.
define unit_run
	@test -n '$(SIM_COMMAND)' || { echo "FAIL $(1): no simulator command, run this through the project's Makefile"; exit 1; }
	@mkdir -p $(UNIT_WORK)
	@printf '%s\n' $(3) > $(UNIT_WORK)/$(1).f
	@$(subst {top},$(2),$(subst {files},$(UNIT_WORK)/$(1).f,$(SIM_COMMAND))) \
	  $(call SIM_THREADS_OPTION,$(UNIT_THREADS)) $(4) > $(UNIT_WORK)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(record queue gates|dram select|ERROR|BENCH)' $(UNIT_WORK)/$(1).log | head -12; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(UNIT_WORK)/$(1).log && ! grep -q 'BENCH FAIL' $(UNIT_WORK)/$(1).log; \
	  then echo pass; else echo "fail (exit $$status)"; fi > $(UNIT_WORK)/$(1).verdict
endef

# Record queue clock gates with scan_clk on both clocks, test_enable toggled and every functional
# enable low: the six holding registers, the four queue entries and the output register must load
# while test_enable is high and hold while it is low
RECORD_QUEUE_GATE_FILES = $(KIT_CELL_MODELS) rtl/cte_clock_gate.sv $(1) tb/cte_record_queue_gate_tb.sv

unit-record-queue-gates:
	$(call unit_run,record_queue_gates,cte_record_queue_gate_tb,$(call RECORD_QUEUE_GATE_FILES,rtl/cte_record_queue.sv))
	@grep -qx pass $(UNIT_WORK)/record_queue_gates.verdict \
	  || { echo "FAIL record_queue_gates: $$(cat $(UNIT_WORK)/record_queue_gates.verdict), log in $(UNIT_WORK)"; exit 1; }
	@echo "PASS record_queue_gates"

# Bad case: the output register's gate with its test enable tied low (survivor 21 of ECO 1's
# draw) must fail the bench on the output register
unit-bad-cases: unit-bad-record-queue-out-gate

unit-bad-record-queue-out-gate:
	@mkdir -p $(UNIT_WORK)
	@patch -s -o - rtl/cte_record_queue.sv tests/cases/record_queue_out_gate_te.patch > $(UNIT_WORK)/out_gate_te.sv
	$(call unit_run,bad_out_gate_te,cte_record_queue_gate_tb,$(call RECORD_QUEUE_GATE_FILES,$(UNIT_WORK)/out_gate_te.sv))
	@if grep -qx pass $(UNIT_WORK)/bad_out_gate_te.verdict; then \
	  echo "FAIL bad case record_queue_out_gate_te: the bench passed it"; exit 1; fi
	@grep -q '^ERROR .*output register' $(UNIT_WORK)/bad_out_gate_te.log \
	  || { echo "FAIL bad case record_queue_out_gate_te: the bench failed for another reason"; exit 1; }
	@echo "PASS bad case record_queue_out_gate_te: the bench rejects it"

# Bank select of the DRAM model on a core reset of one cycle and a T_RP change between a conflict's
# request and update cycles, which the block's ports cannot place, and the countdowns that requests
# write while a setting changes, swept cycle by cycle around the change
DRAM_SELECT_FILES = $(1) tb/cte_window_pkg.sv tb/cte_dram_select_tb.sv

.PHONY: dram-select-unit dram-select-unit-bad-cases

dram-select-unit:
	$(call unit_run,dram_select,cte_dram_select_tb,$(call DRAM_SELECT_FILES,rtl/cte_dram_model.sv))
	@grep -qx pass $(UNIT_WORK)/dram_select.verdict \
	  || { echo "FAIL dram_select: $$(cat $(UNIT_WORK)/dram_select.verdict), log in $(UNIT_WORK)"; exit 1; }
	@echo "PASS dram_select: $$(grep -c '^cycle .*: case' $(UNIT_WORK)/dram_select.log) cases"

# Select faults that only this bench reaches, each with the case that must catch it. A fault is
# caught when the bench fails with an error of that case.
DRAM_SELECT_BAD_CASES := dram_reset_keeps_stage:reset_drops_request \
                         dram_rp_compare_newer:rp_change_before_conflict \
                         dram_wr_compare_newer:t_wr_write_hit dram_bus_compare_newer:base_lat_read_hit \
                         dram_bus_compare_newer:t_cl_read_hit dram_rp_compare_newer:t_rp_conflict

dram-select-unit-bad-cases:
	@mkdir -p $(UNIT_WORK)
	@failed=0; \
	for entry in $(DRAM_SELECT_BAD_CASES); do \
	  case=$${entry%%:*}; name=$${entry#*:}; \
	  patch -s -o - rtl/cte_dram_model.sv tests/cases/$$case.patch > $(UNIT_WORK)/$$case.sv \
	    || { echo "FAIL bad case $$case: the patch does not apply"; failed=$$((failed + 1)); continue; }; \
	  $(MAKE) --no-print-directory dram-select-unit-run UNIT_RUN_NAME=bad_$$case \
	    UNIT_RUN_MODEL=$(UNIT_WORK)/$$case.sv UNIT_RUN_CASE=$$name > /dev/null 2>&1; \
	  log=$(UNIT_WORK)/bad_$$case.log; \
	  if grep -qx pass $(UNIT_WORK)/bad_$$case.verdict; then \
	    echo "FAIL bad case $$case: $$name passed it"; failed=$$((failed + 1)); \
	  elif ! grep -q "^ERROR cycle [0-9]*: $$name:" $$log; then \
	    echo "FAIL bad case $$case: $$name failed for another reason"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS bad case $$case: $$name fails, $$(grep -m 1 '^ERROR cycle' $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

.PHONY: dram-select-unit-run
dram-select-unit-run:
	$(call unit_run,$(UNIT_RUN_NAME),cte_dram_select_tb,$(call DRAM_SELECT_FILES,$(UNIT_RUN_MODEL)),+case=$(UNIT_RUN_CASE))

# Bench bad cases: the whole testbench, run on RTL that one case in tests/cases breaks, must fail
# in the named test with the named error
BENCH_BAD_CASES := stop_after_three:collisions:G1.earlier.flit \
                   control_write_keeps_stop:collisions:CHECK_EN.expected.1

.PHONY: bench-bad-cases

bench-bad-cases:
	@test -n '$(SIM_COMMAND)' || { echo "FAIL bench-bad-cases: no simulator command"; exit 1; }
	@failed=0; \
	for entry in $(BENCH_BAD_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	  work=$(UNIT_WORK)/bench_$$case; rm -rf $$work && mkdir -p $$work/src && cp -r rtl $$work/src/; \
	  patch -d $$work/src -p1 -s --no-backup-if-mismatch < tests/cases/$$case.patch || { failed=$$((failed + 1)); continue; }; \
	  printf '%s\n' $(KIT_CELL_MODELS) $(patsubst rtl/%,$$work/src/rtl/%,$(BENCH_FILES)) > $$work/files.f; \
	  $(subst {top},$(BENCH_TOP),$(subst {files},$$work/files.f,$(SIM_COMMAND))) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $$work/bench.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$work/bench.log; then \
	    echo "FAIL bad case $$case: the bench passed it"; failed=$$((failed + 1)); \
	  elif grep -m 1 -E "^ERROR .*$$pattern" $$work/bench.log; then \
	    echo "PASS bad case $$case: test=$$test fails, $$(grep -m 1 '^BENCH FAIL' $$work/bench.log)"; \
	  else \
	    grep -m 3 -E '^(ERROR|BENCH)' $$work/bench.log; echo "FAIL bad case $$case: the bench failed for another reason"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
