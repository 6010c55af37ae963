# Equivalence of the head's RTL with release 1.3's, which was release 1.2's RTL with ECO 2's change
# applied as a patch. The patch stands only at release 1.3's commit, so git gives it. Each side's
# synthesized netlist is proved against the other side's RTL by the project's equivalence flow,
# with the scan outputs taken off the netlist as the flow takes them off the reference.

RELEASE_1_3_COMMIT := 25e2668
FOLD_WORK          := build/fold
FOLD_SOURCE        := $(FOLD_WORK)/release_1.3
FOLD_RTL           := $(addprefix $(FOLD_SOURCE)/,$(RTL_FILES))
FOLD_SYNTH         := $(FOLD_WORK)/synth
FOLD_NETLIST       := $(FOLD_SYNTH)/$(TOP).v

.PHONY: fold-proof fold-source fold-proof-head fold-proof-head-run fold-proof-release

fold-proof: fold-proof-head fold-proof-release
	@echo "PASS fold proof: the head's netlist equals release 1.3's RTL, and release 1.3's netlist the head's RTL"

# Release 1.3's RTL: release 1.2's files with ECO 2's patch, as that commit's eco2 targets made them
fold-source:
	@git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} \
	  || { echo "FAIL fold proof: commit $(RELEASE_1_3_COMMIT) is not in this clone's history"; exit 1; }
	@rm -rf $(FOLD_SOURCE) && mkdir -p $(FOLD_SOURCE)
	@git archive $(RELEASE_1_3_COMMIT) rtl eco2/rtl.patch | tar -x -C $(FOLD_SOURCE)
	@patch -d $(FOLD_SOURCE) -p1 -s --no-backup-if-mismatch < $(FOLD_SOURCE)/eco2/rtl.patch
	@if diff -r rtl $(FOLD_SOURCE)/rtl > $(FOLD_WORK)/text.diff; then \
	  echo "fold: rtl/ equals release 1.3's patched RTL as text"; \
	else echo "fold: rtl/ differs from release 1.3's patched RTL as text in $$(grep -c '^[<>]' $(FOLD_WORK)/text.diff) lines"; fi

$(FOLD_NETLIST): RTL_FILES := $(FOLD_RTL)
$(FOLD_NETLIST): fold-source
	rm -rf $(FOLD_SYNTH) && mkdir -p $(FOLD_SYNTH)
	$(call synthesize,$(FOLD_SYNTH))

# The head's netlist against release 1.3's RTL. The reference's files go to a make of its own,
# so that the head's synthesis keeps the head's RTL.
fold-proof-head: $(NETLIST) fold-source
	@$(MAKE) --no-print-directory fold-proof-head-run RTL_FILES='$(FOLD_RTL)'

fold-proof-head-run:
	@python3 scripts/strip_scan_out.py $(NETLIST) $(FOLD_WORK)/head_net.v
	$(call prove,$(realpath build)/fold/proof_head,$(FOLD_WORK)/head_net.v,$(SYNTH)/stages)

# Release 1.3's netlist against the head's RTL
fold-proof-release: $(FOLD_NETLIST)
	@python3 scripts/strip_scan_out.py $(FOLD_NETLIST) $(FOLD_WORK)/release_net.v
	$(call prove,$(realpath build)/fold/proof_release,$(FOLD_WORK)/release_net.v,$(FOLD_SYNTH)/stages)

# Bad case: release 1.3's netlist against the head's RTL with the stop three cycles after its
# trigger must not prove equal
FOLD_BAD := $(FOLD_WORK)/bad_stop_after_three

.PHONY: fold-proof-bad-case fold-proof-bad-run

fold-proof-bad-case: fold-proof-release
	@rm -rf $(FOLD_BAD) && mkdir -p $(FOLD_BAD) && cp -r rtl $(FOLD_BAD)/
	@patch -d $(FOLD_BAD) -p1 -s --no-backup-if-mismatch < tests/cases/stop_after_three.patch
	@if $(MAKE) --no-print-directory fold-proof-bad-run RTL_FILES='$(addprefix $(FOLD_BAD)/,$(RTL_FILES))' \
	  > $(FOLD_WORK)/bad_case.log 2>&1; then \
	  tail -3 $(FOLD_WORK)/bad_case.log; echo "FAIL bad case stop_after_three: the proof passed it"; exit 1; fi
	@grep -E 'Verdict' $(FOLD_WORK)/bad_case.log || { tail -5 $(FOLD_WORK)/bad_case.log; \
	  echo "FAIL bad case stop_after_three: the proof gave no verdict"; exit 1; }
	@grep -q 'Verdict: EQUIVALENT' $(FOLD_WORK)/bad_case.log && { echo "FAIL bad case stop_after_three: proved equal"; exit 1; } || true
	@echo "PASS bad case stop_after_three: the proof rejects it"

fold-proof-bad-run:
	$(call prove,$(realpath build)/fold/proof_bad,$(FOLD_WORK)/release_net.v,$(FOLD_SYNTH)/stages)
