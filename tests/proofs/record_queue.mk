# Sequential equivalence of the record queue with its form before the drop counters took their
# counts as thermometer codes (the queue of commit RECORD_QUEUE_PREVIOUS, which git gives)

RECORD_QUEUE_PREVIOUS := 2a3315b
RECORD_QUEUE_MODEL     = rtl/cte_clock_gate.sv tests/proofs/clock_gate_model.sv tests/proofs/record_queue_miter.sv

.PHONY: proof-record-queue proof-bad-record-queue

# $(call record_queue_proof,CASE,PATCH): a miter of the queue, patched if PATCH is given, and the
# previous queue, both from zeros. Both clocks and every input are free, and each clock gate
# latches its enable while its clock is low. ABC's dprove matches the registers of the two
# copies by induction and proves the rest. The verdict is "proved", "counterexample" or
# "undecided", from ABC's status line alone.
define record_queue_proof
	@rm -rf $(PROOF_WORK)/$(1) && mkdir -p $(PROOF_WORK)/$(1)
	@git cat-file -e $(RECORD_QUEUE_PREVIOUS)^{commit} \
	  || { echo "$(1): undecided, commit $(RECORD_QUEUE_PREVIOUS) is not in this clone's history"; exit 1; }
	@git show $(RECORD_QUEUE_PREVIOUS):rtl/cte_record_queue.sv \
	  | sed 's/^module cte_record_queue /module cte_record_queue_previous /' > $(PROOF_WORK)/$(1)/previous.sv
	@$(if $(2),patch -s -o - rtl/cte_record_queue.sv $(2),cat rtl/cte_record_queue.sv) > $(PROOF_WORK)/$(1)/model.sv
	@yosys -q -l $(PROOF_WORK)/$(1)/model.log -p 'read_slang --top record_queue_miter $(PROOF_WORK)/$(1)/model.sv \
	  $(PROOF_WORK)/$(1)/previous.sv $(RECORD_QUEUE_MODEL); prep -top record_queue_miter; flatten; memory_map; \
	  opt -fast; setundef -zero -init; chformal -lower; clk2fflogic; async2sync; setundef -undriven -anyseq; \
	  opt -full; techmap; opt -fast; dffunmap; aigmap; opt_clean; write_aiger -zinit $(PROOF_WORK)/$(1)/miter.aig' \
	  > /dev/null 2>&1 || { echo "$(1): undecided, the model was not built (see $(PROOF_WORK)/$(1)/model.log)"; exit 1; }
	@timeout $(PROOF_TIMEOUT) yosys-abc -c 'read_aiger $(PROOF_WORK)/$(1)/miter.aig; fold; strash; print_stats; \
	  dprove -T 600; print_status' > $(PROOF_WORK)/$(1)/proof.log 2>&1; \
	  status=$$(sed -n 's/^Status = \(-\?[0-9]*\) .*/\1/p' $(PROOF_WORK)/$(1)/proof.log); \
	  case "$$status" in \
	    1) echo "$(1): proved" ;; \
	    0) echo "$(1): counterexample ($$(grep -m1 -i 'not equivalent\|asserted in frame' $(PROOF_WORK)/$(1)/proof.log))" ;; \
	    *) echo "$(1): undecided (see $(PROOF_WORK)/$(1)/proof.log)" ;; \
	  esac > $(PROOF_WORK)/$(1)/verdict.txt
	@cat $(PROOF_WORK)/$(1)/verdict.txt
endef

proof-record-queue:
	$(call record_queue_proof,record_queue,)
	@grep -q ': proved$$' $(PROOF_WORK)/record_queue/verdict.txt

# Bad case: a drop count over 7 reports 6 in place of 7 in the cycle
proof-bad-record-queue:
	$(call record_queue_proof,bad_record_queue,tests/cases/record_queue_drops_reported_six.patch)
	@grep -q ': counterexample' $(PROOF_WORK)/bad_record_queue/verdict.txt \
	  || { echo "FAIL bad case record_queue_drops_reported_six: the proof did not find the counterexample"; exit 1; }
	@echo "PASS bad case record_queue_drops_reported_six: the proof rejects it"
