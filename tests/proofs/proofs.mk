# Proofs of the DRAM model: mutants of its core reset change no window that the tag tracker takes,
# and the model gives every window that release 1.3's gave

PROOF_WORK     := build/proofs
PROOF_TIMEOUT  := 1800
PROOF_MODEL     = rtl/cte_dram_model.sv tests/proofs/dram_reset_miter.sv

.PHONY: proofs proof-pre-bank9 proof-col-bank1 proof-bad-act-bank9 proof-open-bank proof-bad-hit-closed-bank \
        proof-bad-stale-col proof-col-bad-case proof-select proof-select-bad-case open-bank-bench open-bank-bench-bad

proofs: proof-pre-bank9 proof-bad-act-bank9 proof-open-bank proof-bad-hit-closed-bank proof-bad-stale-col proof-col-bank1 \
        proof-col-bad-case open-bank-bench open-bank-bench-bad proof-select proof-select-bad-case

# $(call dram_proof,CASE,PATCH,DEFINES): a miter of the model and its patched copy, written as AIGER
# from a start of zeros. A search of 6 cycles looks for a counterexample first. Without one, the
# registers of the two copies are matched by 3-step induction (scorr) and dprove closes the rest.
# When scorr matches every register, PDR answers "undecided" on what is left, while dprove checks
# it as combinational logic. The verdict is "proved", "counterexample" or "undecided", from ABC's
# status line alone.
define dram_proof
	@rm -rf $(PROOF_WORK)/$(1) && mkdir -p $(PROOF_WORK)/$(1)
	@patch -s -o - rtl/cte_dram_model.sv $(2) > $(PROOF_WORK)/$(1)/copy.sv
	@sed -i 's/^module cte_dram_model /module cte_dram_model_mutant /' $(PROOF_WORK)/$(1)/copy.sv
	@yosys -q -l $(PROOF_WORK)/$(1)/model.log -p 'read_slang $(3) --top dram_reset_miter $(PROOF_MODEL) \
	  $(PROOF_WORK)/$(1)/copy.sv; prep -top dram_reset_miter; memory_map; opt -fast; setundef -zero -init; \
	  chformal -lower; async2sync; flatten; setundef -undriven -anyseq; opt -full; techmap; opt -fast; dffunmap; \
	  aigmap; opt_clean; write_aiger -zinit $(PROOF_WORK)/$(1)/miter.aig' > /dev/null 2>&1 \
	  || { echo "$(1): undecided, the model was not built (see $(PROOF_WORK)/$(1)/model.log)"; exit 1; }
	@timeout $(PROOF_TIMEOUT) yosys-abc -c 'read_aiger $(PROOF_WORK)/$(1)/miter.aig; fold; strash; print_stats; \
	  bmc3 -F 6 -T 300; print_status' > $(PROOF_WORK)/$(1)/bmc.log 2>&1; \
	  if grep -q '^Status = 0 ' $(PROOF_WORK)/$(1)/bmc.log; then cp $(PROOF_WORK)/$(1)/bmc.log $(PROOF_WORK)/$(1)/proof.log; \
	  else timeout $(PROOF_TIMEOUT) yosys-abc -c 'read_aiger $(PROOF_WORK)/$(1)/miter.aig; fold; strash; \
	    scorr -F 3; print_stats; dc2; dprove; print_status' > $(PROOF_WORK)/$(1)/proof.log 2>&1; fi; \
	  status=$$(sed -n 's/^Status = \(-\?[0-9]*\) .*/\1/p' $(PROOF_WORK)/$(1)/proof.log); \
	  case "$$status" in \
	    1) echo "$(1): proved" ;; \
	    0) echo "$(1): counterexample ($$(grep -m1 'asserted in frame' $(PROOF_WORK)/$(1)/proof.log))" ;; \
	    *) echo "$(1): undecided (see $(PROOF_WORK)/$(1)/proof.log)" ;; \
	  esac > $(PROOF_WORK)/$(1)/verdict.txt
	@cat $(PROOF_WORK)/$(1)/verdict.txt
endef

# The reset clears bank 25's precharge countdown in place of bank 9's
proof-pre-bank9:
	$(call dram_proof,pre_bank9,tests/proofs/dram_pre_bank9.patch,)
	@grep -q ': proved$$' $(PROOF_WORK)/pre_bank9/verdict.txt

# Bad case: the reset sets bank 9's ACT countdown to 1, which the first request's window reads
proof-bad-act-bank9:
	$(call dram_proof,bad_act_bank9,tests/cases/proof_dram_act_bank9.patch,)
	@grep -q ': counterexample' $(PROOF_WORK)/bad_act_bank9/verdict.txt \
	  || { echo "FAIL bad case act_bank9: the proof did not find the counterexample"; exit 1; }
	@echo "PASS bad case act_bank9: the proof rejects it"

# Closed-bank check of the DRAM model: a row hit uses the column countdown of its own bank, as
# that bank holds it in the update cycle, and the bank is open. It is proved by k-induction on
# the model alone, and bound into every run of the bench.
OPEN_BANK_CHECK   := tb/cte_dram_open_bank_check.sv
PROOF_MITERS      := tests/proofs/dram_col_miter.sv tests/proofs/dram_select_miter.sv tests/proofs/cte_dram_model_previous.sv
INDUCTION_TIMEOUT := 900

# $(call dram_induction,CASE,JOB,MODEL_PATCH,MUTANT_PATCH,TASK): tests/proofs/JOB.sby (its TASK
# if given) on the model, patched if MODEL_PATCH is given, beside the check, the miters, release
# 1.3's model and a mutant copy patched with MUTANT_PATCH. Every register starts at zero. The
# verdict comes from the last line of the run: PASS is "proved" (for a search, "no
# counterexample"), FAIL "counterexample" (from zeros), UNKNOWN "not proved" (the induction step
# fails) and anything else, a time-out included, "undecided".
define dram_induction
	@rm -rf $(PROOF_WORK)/$(1) && mkdir -p $(PROOF_WORK)/$(1)
	@$(if $(3),patch -s -o - rtl/cte_dram_model.sv $(3),cat rtl/cte_dram_model.sv) > $(PROOF_WORK)/$(1)/cte_dram_model.sv
	@$(if $(4),patch -s -o - rtl/cte_dram_model.sv $(4) | sed 's/^module cte_dram_model /module cte_dram_model_mutant /',true) \
	  > $(PROOF_WORK)/$(1)/cte_dram_model_mutant.sv
	@cp $(OPEN_BANK_CHECK) $(PROOF_MITERS) $(PROOF_WORK)/$(1)/
	@start=$$(date +%s); cd $(PROOF_WORK)/$(1) && timeout $(INDUCTION_TIMEOUT) sby -f $(abspath tests/proofs/$(2).sby) -d run \
	  $(5) > sby.log 2>&1; seconds=$$(( $$(date +%s) - start )); \
	  depth=$$(sed -n 's/^\($(5): \)\?depth //p' $(abspath tests/proofs/$(2).sby)); \
	  case "$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' sby.log)" in \
	    PASS) if grep -q '^\($(5): \)\?mode bmc' $(abspath tests/proofs/$(2).sby); \
	          then echo "$(1): no counterexample in $$depth cycles, $$seconds s"; \
	          else echo "$(1): proved by induction of depth $$depth in $$seconds s"; fi ;; \
	    FAIL) echo "$(1): counterexample in $$seconds s ($$(grep -m1 'failed assertion' sby.log | sed 's/.*summary: *//'))" ;; \
	    UNKNOWN) echo "$(1): not proved, the induction step fails (see $(PROOF_WORK)/$(1)/sby.log)" ;; \
	    *) echo "$(1): undecided after $$seconds s (see $(PROOF_WORK)/$(1)/sby.log)" ;; \
	  esac > verdict.txt
	@cat $(PROOF_WORK)/$(1)/verdict.txt
endef

proof-open-bank:
	$(call dram_induction,open_bank,dram_open_bank,,)
	@grep -q ': proved ' $(PROOF_WORK)/open_bank/verdict.txt

# Survivor 26: the reset counts bank 1's column countdown down instead of clearing it. The check
# is bound into the miter's model too, so the induction proves it again beside the correspondence.
proof-col-bank1: proof-open-bank
	$(call dram_induction,col_bank1,dram_col_miter,,tests/proofs/dram_col_bank1.patch,prove)
	@grep -q ': proved ' $(PROOF_WORK)/col_bank1/verdict.txt

# Bad case: the same miter on a copy whose reset sets bank 9's ACT countdown to 1
proof-col-bad-case:
	$(call dram_induction,col_act_bank9,dram_col_miter,,tests/cases/proof_dram_act_bank9.patch,search)
	@grep -q ': counterexample' $(PROOF_WORK)/col_act_bank9/verdict.txt \
	  || { echo "FAIL bad case col_act_bank9: the search did not find the counterexample"; exit 1; }
	@echo "PASS bad case col_act_bank9: the miter rejects it"

# The DRAM model against release 1.3's, whose select of the bank countdowns sat in the update
# cycle. tests/proofs/dram_select_miter.sv holds the invariants that make one step of induction
# enough.
proof-select:
	$(call dram_induction,select,dram_select_miter,,,prove)
	@grep -q ': proved ' $(PROOF_WORK)/select/verdict.txt

# Bad case: the bypass from the request ahead is dropped, so a request that follows one to the
# same bank selects the countdowns from before that request's update. The search goes on past
# the first failed invariant, and the bad case passes only where the windows differ too.
SELECT_WINDOW_LINE = $(shell grep -n 'assert .start_model == start_copy' tests/proofs/dram_select_miter.sv | cut -d: -f1)

proof-select-bad-case:
	$(call dram_induction,select_no_bypass,dram_select_miter,tests/cases/dram_no_bypass.patch,,search)
	@grep -q ': counterexample' $(PROOF_WORK)/select_no_bypass/verdict.txt \
	  || { echo "FAIL bad case no_bypass: the search did not find the counterexample"; exit 1; }
	@step=$$(grep -m1 'failed assertion .*dram_select_miter.sv:$(SELECT_WINDOW_LINE)\.' $(PROOF_WORK)/select_no_bypass/sby.log \
	  | sed 's/.* step //'); \
	  test -n "$$step" || { echo "FAIL bad case no_bypass: the windows of the two models never differ"; exit 1; }; \
	  echo "PASS bad case no_bypass: the miter rejects it, and the windows differ in step $$step"

# Bad case: a row hit that ignores the open flag, so a request to a closed bank whose stale row
# matches reads its column countdown
proof-bad-hit-closed-bank:
	$(call dram_induction,bad_hit_closed_bank,dram_open_bank,tests/cases/dram_hit_on_closed_bank.patch,)
	@grep -q ': counterexample' $(PROOF_WORK)/bad_hit_closed_bank/verdict.txt \
	  || { echo "FAIL bad case hit_closed_bank: the proof did not find the counterexample"; exit 1; }
	@echo "PASS bad case hit_closed_bank: the proof rejects it"

# Bad case: the model without the same-bank bypass, where a hit that follows a request to its bank
# uses the column countdown from before that request's update
STALE_COL_LINE = $(shell grep -n 'assert .col_stale' $(OPEN_BANK_CHECK) | cut -d: -f1)

proof-bad-stale-col:
	$(call dram_induction,bad_stale_col,dram_open_bank,tests/cases/dram_no_bypass.patch,)
	@grep -q ': counterexample.*open_bank_check.sv:$(STALE_COL_LINE)\.' $(PROOF_WORK)/bad_stale_col/verdict.txt \
	  || { echo "FAIL bad case stale_col: the proof did not find the counterexample"; exit 1; }
	@echo "PASS bad case stale_col: the proof rejects it"

# Every run of the bench in the simulator, with the closed-bank check bound into the DRAM model.
# The sign-off's bench may not reach inside the design, so the check stays out of its file list.
BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# $(call open_bank_bench,CASE,DRAM_MODEL): one line per run, with the run's verdict and the number
# of closed-bank check errors. A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
define open_bank_bench
	@test -n '$(SIM_COMMAND)' || { echo "FAIL $(1): no simulator command, run this through the project's Makefile"; exit 1; }
	@rm -rf $(PROOF_WORK)/$(1) && mkdir -p $(PROOF_WORK)/$(1)
	@printf '%s\n' $(KIT_CELL_MODELS) $(patsubst rtl/cte_dram_model.sv,$(2),$(BENCH_FILES)) $(OPEN_BANK_CHECK) \
	  > $(PROOF_WORK)/$(1)/files.f
	@for test in $(BENCH_TESTS); do \
	  log=$(PROOF_WORK)/$(1)/$$test.log; \
	  $(subst {top},$(BENCH_TOP),$(subst {files},$(PROOF_WORK)/$(1)/files.f,$(SIM_COMMAND))) +test=$$test \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict="fail (exit $$status)"; fi; \
	  echo "$$test: $$verdict, $$(grep -c 'DRAM model: row hit' $$log) check errors"; \
	done > $(PROOF_WORK)/$(1)/runs.txt
	@cat $(PROOF_WORK)/$(1)/runs.txt
endef

open-bank-bench:
	@test $(words $(BENCH_TESTS)) -gt 0 || { echo "FAIL open-bank-bench: $(DESIGN_JSON) lists no run"; exit 1; }
	$(call open_bank_bench,open_bank_bench,rtl/cte_dram_model.sv)
	@test $$(grep -c ': pass, 0 check errors$$' $(PROOF_WORK)/open_bank_bench/runs.txt) -eq $(words $(BENCH_TESTS)) \
	  || { echo "FAIL open-bank-bench: not every run passed"; exit 1; }
	@echo "PASS open-bank-bench: $(words $(BENCH_TESTS)) runs with the closed-bank check"

open-bank-bench-bad:
	@mkdir -p $(PROOF_WORK)/open_bank_bench_bad
	@patch -s -o - rtl/cte_dram_model.sv tests/cases/dram_hit_on_closed_bank.patch > $(PROOF_WORK)/hit_closed_bank.sv
	$(call open_bank_bench,open_bank_bench_bad,$(PROOF_WORK)/hit_closed_bank.sv)
	@grep -qv ', 0 check errors$$' $(PROOF_WORK)/open_bank_bench_bad/runs.txt \
	  || { echo "FAIL bad case hit_closed_bank: no run of the bench saw the closed-bank error"; exit 1; }
	@echo "PASS bad case hit_closed_bank: the check fails in $$(grep -vc ', 0 check errors$$' \
	  $(PROOF_WORK)/open_bank_bench_bad/runs.txt) runs"
	@patch -s -o - rtl/cte_dram_model.sv tests/cases/dram_no_bypass.patch > $(PROOF_WORK)/no_bypass.sv
	$(call open_bank_bench,open_bank_bench_no_bypass,$(PROOF_WORK)/no_bypass.sv)
	@grep -q 'stale column countdown' $(PROOF_WORK)/open_bank_bench_no_bypass/*.log \
	  || { echo "FAIL bad case no_bypass: no run of the bench saw a stale column countdown"; exit 1; }
	@echo "PASS bad case no_bypass: a stale column countdown in $$(grep -l 'stale column countdown' \
	  $(PROOF_WORK)/open_bank_bench_no_bypass/*.log | wc -l) runs"
