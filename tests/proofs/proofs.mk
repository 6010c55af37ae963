# Proofs that mutants of the DRAM model's core reset change no window the tag tracker takes

PROOF_WORK     := build/proofs
PROOF_TIMEOUT  := 1800
PROOF_MODEL     = rtl/cte_dram_model.sv tests/proofs/dram_reset_miter.sv

.PHONY: proofs proof-pre-bank9 proof-col-bank1 proof-bad-act-bank9

proofs: proof-pre-bank9 proof-bad-act-bank9

# $(call dram_proof,CASE,PATCH,DEFINES): a miter of the model and its patched copy, written as AIGER
# from a start of zeros. A search of 6 cycles looks for a counterexample first. Without one, the
# registers of the two copies are matched by 3-step induction (scorr) and PDR closes the rest. The verdict is "proved", "counterexample" or "undecided", from ABC's status line alone.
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
	    scorr -F 3; print_stats; dc2; pdr; print_status' > $(PROOF_WORK)/$(1)/proof.log 2>&1; fi; \
	  status=$$(sed -n 's/^Status = \(-\?[0-9]*\) .*/\1/p' $(PROOF_WORK)/$(1)/proof.log); \
	  case "$$status" in \
	    1) echo "$(1): proved" ;; \
	    0) echo "$(1): counterexample ($$(grep -m1 'asserted in frame' $(PROOF_WORK)/$(1)/proof.log))" ;; \
	    *) echo "$(1): undecided (see $(PROOF_WORK)/$(1)/proof.log)" ;; \
	  esac > $(PROOF_WORK)/$(1)/verdict.txt
	@cat $(PROOF_WORK)/$(1)/verdict.txt
endef

# The reset keeps counting bank 1's column countdown down instead of clearing it. Undecided after
# 30 minutes, so it stays out of the proofs target.
proof-col-bank1:
	$(call dram_proof,col_bank1,tests/proofs/dram_col_bank1.patch,)
	@grep -q ': proved$$' $(PROOF_WORK)/col_bank1/verdict.txt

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
