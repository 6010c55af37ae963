# ECO 2 patch on the spare cells of release 1.2: changed points by proof, the patch logic over
# nets of the 1.2 layout, its cells on spares, timing before routing and the change list

include tools/eco2_patch.mk

ECO2_PATCH         := $(ECO2)/patch
ECO2_PATCH_BASE    := $(ECO2_PATCH)/base
ECO2_PATCH_SUMS    := $(ECO2_PATCH)/sums
ECO2_CHANGES       := $(ECO2_PATCH)/changes.txt
ECO2_PATCH_THREADS ?= 3
ECO2_PATCH_SCRIPTS := eco2/derive_patch.py eco2/map_patch.py eco2/verify_patch.py eco2/logic.py eco2/resub.py \
                      eco2/cell_timing.py eco2/net_timing.tcl tools/eco2_patch.mk tools/eco2_patch_synth.tcl

.PHONY: eco2-patch eco2-patch-bad-case

eco2-patch: $(ECO2_CHANGES)

# Release 1.2's netlists, layout and spare list, copied so that a rebuild of the base layout
# during the ECO changes nothing here. The final stage builds them and writes the spare list.
ECO2_BASE_FILES := $(NETLIST) $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.odb \
                   $(RESULTS)/6_final.spef $(SPARE_LIST)

$(ECO2_PATCH_SUMS)/base: $(FINAL_GDS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO2_BASE_FILES) > $@.new || { echo "eco2-patch: release 1.2 is not built (make final)"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO2_PATCH_BASE)/copied: $(ECO2_PATCH_SUMS)/base
	rm -rf $(ECO2_PATCH_BASE) && mkdir -p $(ECO2_PATCH_BASE)
	cp $(NETLIST) $(ECO2_PATCH_BASE)/synth.v
	cp $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(ECO2_PATCH_BASE)/
	cp $(SPARE_LIST) $(ECO2_PATCH_BASE)/spare_cells.txt
	@touch $@

# Arrivals of every net of the 1.2 layout at SS, TT and FF
ECO2_TIMING := $(addprefix $(ECO2_PATCH)/timing_,$(addsuffix .txt,SS TT FF))

$(ECO2_PATCH)/timing_%.txt: $(ECO2_PATCH_BASE)/copied eco2/net_timing.tcl constraints/func.sdc
	@mkdir -p $(ECO2_PATCH)
	@ODB=$(ECO2_PATCH_BASE)/6_final.odb SPEF=$(ECO2_PATCH_BASE)/6_final.spef SDC=$(abspath constraints/func.sdc) \
	  LIBS='$(call corner_libs,$*)' CORNER=$* OUT=$@ $(ECO2_TIMING_RUN) eco2/net_timing.tcl > $(ECO2_PATCH)/timing_$*.log 2>&1 \
	  || { tail -5 $(ECO2_PATCH)/timing_$*.log; exit 1; }
	@grep '^Net timing:' $(ECO2_PATCH)/timing_$*.log

$(ECO2_PATCH_SUMS)/patch: $(ECO2_PATCH_BASE)/copied $(ECO2_NETLIST) $(ECO2_TIMING) $(ECO2_PATCH_SCRIPTS) FORCE
	$(checksum)

ECO2_LAYOUT_ARGS = --layout $(ECO2_PATCH_BASE)/6_final.v --def $(ECO2_PATCH_BASE)/6_final.def \
                   --spares $(ECO2_PATCH_BASE)/spare_cells.txt

# Cut and patch logic, its synthesis, the spares and the change list, then the proof of the
# 1.2 layout with the change list against the patched netlist
$(ECO2_CHANGES): $(ECO2_PATCH_SUMS)/patch
	rm -rf $(ECO2_PATCH)/cut $(ECO2_PATCH)/proof $(ECO2_PATCH)/*.txt.new && mkdir -p $(ECO2_PATCH)/cut
	@echo "patch cut: log in $(ECO2_PATCH)/cut.log"
	@python3 eco2/derive_patch.py cut --before $(ECO2_PATCH_BASE)/synth.v --after $(ECO2_NETLIST) $(ECO2_LAYOUT_ARGS) \
	  --timing-ss $(ECO2_PATCH)/timing_SS.txt --out $(ECO2_PATCH)/cut > $(ECO2_PATCH)/cut.log 2>&1 \
	  || { tail -20 $(ECO2_PATCH)/cut.log; exit 1; }
	@grep -E '^(Changed points|  (changed|new) |Patch module)' $(ECO2_PATCH)/cut.log
	$(call synthesize_eco2_patch,$(ECO2_PATCH)/cut)
	@python3 eco2/map_patch.py --patch $(ECO2_PATCH)/cut $(ECO2_LAYOUT_ARGS) --timing $(ECO2_TIMING) \
	  --out $(ECO2_PATCH) > $(ECO2_PATCH)/map.log 2>&1 || { tail -20 $(ECO2_PATCH)/map.log; exit 1; }
	@cat $(ECO2_PATCH)/map.log
	@python3 eco2/verify_patch.py --layout $(ECO2_PATCH_BASE)/6_final.v --changes $@ --assignment $(ECO2_PATCH)/assignment.txt \
	  --after $(ECO2_NETLIST) --points $(ECO2_PATCH)/cut/changed_points.txt --out $(ECO2_PATCH)/proof \
	  > $(ECO2_PATCH)/proof.log 2>&1; status=$$?; tail -3 $(ECO2_PATCH)/proof.log; \
	  if [ $$status -ne 0 ]; then mv $@ $@.failed; exit 1; fi

# Bad case: the change list with one input of a spare gate on its group's tie-high net must fail
# the proof
eco2-patch-bad-case: $(ECO2_CHANGES)
	@mkdir -p $(ECO2_PATCH)/bad_case
	@sed -f tests/cases/eco2_patch_wrong_connection.sed $(ECO2_CHANGES) > $(ECO2_PATCH)/bad_case/changes.txt
	@! cmp -s $(ECO2_CHANGES) $(ECO2_PATCH)/bad_case/changes.txt || { echo "FAIL bad case: the edit changed nothing"; exit 1; }
	@diff $(ECO2_CHANGES) $(ECO2_PATCH)/bad_case/changes.txt | grep '^[<>]' || true
	@if python3 eco2/verify_patch.py --layout $(ECO2_PATCH_BASE)/6_final.v --changes $(ECO2_PATCH)/bad_case/changes.txt \
	  --assignment $(ECO2_PATCH)/assignment.txt --after $(ECO2_NETLIST) --points $(ECO2_PATCH)/cut/changed_points.txt \
	  --out $(ECO2_PATCH)/bad_case/proof > $(ECO2_PATCH)/bad_case/proof.log 2>&1; then \
	  tail -3 $(ECO2_PATCH)/bad_case/proof.log; echo "FAIL bad case: the proof passed a wrong connection"; exit 1; fi
	@grep -E '^(differs|FAIL)' $(ECO2_PATCH)/bad_case/proof.log
	@echo "PASS bad case: the proof rejects the change list with one wrong connection"
