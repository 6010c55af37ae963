# Directed DRAM window tests (tb/cte_grade_tb.sv) at both speed grades

GRADE_WORK    ?= build/grade
GRADE_THREADS ?= 2
GRADE_PERIODS := 0.833 0.941
GRADE_TESTS   := t_cl_in_flight base_lat_in_flight cfg_reset_in_flight response_two_behind bank_bypass \
                 select_traces late_without_timeout countdown_in_flight

# Bad cases of the DRAM model's bank select, each with the test that must catch it at both grades.
# The last four are the tag tracker's 16-bit offset and the max() compares on a newer copy of a
# setting than their values, as release 2.0 had them.
GRADE_BAD_CASES := dram_no_bypass:bank_bypass dram_no_decrement:bank_bypass \
                   dram_no_bypass:select_traces dram_no_decrement:select_traces \
                   dram_bypass_decremented:select_traces dram_no_open_row_forward:select_traces \
                   dram_bypass_without_valid:select_traces \
                   tracker_offset_modulo:late_without_timeout dram_wr_compare_newer:countdown_in_flight \
                   dram_bus_compare_newer:countdown_in_flight dram_rp_compare_newer:countdown_in_flight

# $(call grade_files,RTL_FOLDER): the design from RTL_FOLDER with the bench's models and packages
grade_files = $(KIT_CELL_MODELS) $(patsubst rtl/%,$(1)/%,$(filter-out tb/alfreton_cte_tb.sv,$(BENCH_FILES))) \
              tb/cte_window_pkg.sv tb/cte_grade_tb.sv

# $(call grade_runs,WORK): every test at every grade, with a log and a verdict line each in WORK.
# A run passes on exit 0 with a BENCH PASS line and no BENCH FAIL line.
define grade_runs
	@test -n '$(SIM_COMMAND)' || { echo "FAIL grade tests: no simulator command, run this through the project's Makefile"; exit 1; }
	@rm -f $(1)/verdicts
	@for period in $(GRADE_PERIODS); do \
	  for test in $(GRADE_TESTS); do \
	    log=$(1)/$${test}_$$period.log; \
	    $(subst {top},cte_grade_tb,$(subst {files},$(1)/files.f,$(SIM_COMMAND))) \
	      $(call SIM_THREADS_OPTION,$(GRADE_THREADS)) +test=$$test +period_ns=$$period \
	      > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $$test $$period: $$(grep -c '^CASE PASS' $$log) cases passed, $$(grep -c '^CASE FAIL' $$log) failed" \
	      | tee -a $(1)/verdicts; \
	  done; \
	done
endef

.PHONY: grade-tests grade-tests-bad-case

grade-tests:
	@mkdir -p $(GRADE_WORK)
	@printf '%s\n' $(call grade_files,rtl) > $(GRADE_WORK)/files.f
	$(call grade_runs,$(GRADE_WORK))
	@if grep -q '^FAIL' $(GRADE_WORK)/verdicts; then \
	  echo "FAIL grade-tests: $$(grep -c '^FAIL' $(GRADE_WORK)/verdicts) runs failed, logs in $(GRADE_WORK)"; exit 1; fi
	@echo "PASS grade-tests: $$(grep -c '^PASS' $(GRADE_WORK)/verdicts) runs"
	@$(MAKE) --no-print-directory dram-select-unit

# Each bad case patches a copy of rtl/ in the work folder and runs its own test there. It is caught
# when that test fails at both grades on records (a missing, unexpected or different record, or
# windows that no choice of old and new settings gives), with no bench error. The select faults that only the unit bench reaches follow.
grade-tests-bad-case:
	@failed=0; \
	for entry in $(GRADE_BAD_CASES); do \
	  case=$${entry%%:*}; test=$${entry#*:}; work=$(GRADE_WORK)/bad_$${case}_$$test; \
	  rm -rf $$work && mkdir -p $$work/src && cp -r rtl $$work/src/; \
	  patch -d $$work/src -p1 -s --no-backup-if-mismatch < tests/cases/$$case.patch \
	    || { echo "FAIL bad case $$case: the patch does not apply"; failed=$$((failed + 1)); continue; }; \
	  printf '%s\n' $(call grade_files,$$work/src/rtl) > $$work/files.f; \
	  $(MAKE) --no-print-directory grade-bad-case-runs GRADE_RUN_WORK=$$work GRADE_TESTS=$$test > $$work/runs.txt 2>&1; \
	  sed "s/^/$$case: /" $$work/verdicts; \
	  for period in $(GRADE_PERIODS); do \
	    log=$$work/$${test}_$$period.log; \
	    if ! grep -q "^FAIL $$test $$period:" $$work/verdicts 2>/dev/null; then \
	      echo "FAIL bad case $$case: $$test passed it at $$period ns"; failed=$$((failed + 1)); \
	    elif grep -q '^ERROR cycle [0-9]*: bench:' $$log || \
	         ! grep -qE '^ERROR cycle [0-9]*: (missing record|unexpected record|record detail differs|[a-z_]+ lead -?[0-9]+: no choice of old and new)' $$log; then \
	      echo "FAIL bad case $$case: $$test failed at $$period ns for another reason"; failed=$$((failed + 1)); \
	    else \
	      echo "PASS bad case $$case: $$test fails at $$period ns, $$(grep -m 1 -E '^ERROR cycle' $$log)"; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
	@$(MAKE) --no-print-directory dram-select-unit-bad-cases

.PHONY: grade-bad-case-runs
grade-bad-case-runs:
	$(call grade_runs,$(GRADE_RUN_WORK))

# The same runs in Verilator, as sign-off runs the locked bench. The build takes some minutes, so
# this target is not part of grade-tests.
GRADE_VERILATOR_WORK := $(GRADE_WORK)/verilator

.PHONY: grade-tests-verilator
grade-tests-verilator:
	@mkdir -p $(GRADE_VERILATOR_WORK)
	@printf '%s\n' $(abspath $(call grade_files,rtl)) > $(GRADE_VERILATOR_WORK)/files.f
	@cd $(GRADE_VERILATOR_WORK) && verilator --binary --timing --timescale 1ns/1ps -j $(GRADE_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module cte_grade_tb -F files.f -o grade_tb > build.log 2>&1 \
	  || { tail -20 $(GRADE_VERILATOR_WORK)/build.log; exit 1; }
	@rm -f $(GRADE_VERILATOR_WORK)/verdicts
	@for period in $(GRADE_PERIODS); do \
	  for test in $(GRADE_TESTS); do \
	    log=$(GRADE_VERILATOR_WORK)/$${test}_$$period.log; \
	    $(GRADE_VERILATOR_WORK)/obj_dir/grade_tb +test=$$test +period_ns=$$period > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $$test $$period: $$(grep -c '^CASE PASS' $$log) cases passed, $$(grep -c '^CASE FAIL' $$log) failed" \
	      | tee -a $(GRADE_VERILATOR_WORK)/verdicts; \
	  done; \
	done
	@if grep -q '^FAIL' $(GRADE_VERILATOR_WORK)/verdicts; then \
	  echo "FAIL grade-tests-verilator: $$(grep -c '^FAIL' $(GRADE_VERILATOR_WORK)/verdicts) runs failed"; exit 1; fi
	@echo "PASS grade-tests-verilator: $$(grep -c '^PASS' $(GRADE_VERILATOR_WORK)/verdicts) runs"
