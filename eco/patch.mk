# ECO patch on the spare cells of the base layout: changed points by proof, the patch logic over
# nets of the base layout, its cells on spares, timing before routing and the change list

include tools/eco_patch.mk

ECO_PATCH         := $(ECO)/patch
ECO_PATCH_BASE    := $(ECO_PATCH)/base
ECO_PATCH_SUMS    := $(ECO_PATCH)/sums
ECO_CHANGES       := $(ECO_PATCH)/changes.txt
ECO_PATCH_THREADS ?= 3
ECO_PATCH_SCRIPTS := eco/derive_patch.py eco/map_patch.py eco/verify_patch.py eco/logic.py eco/resub.py \
                      eco/cell_timing.py eco/net_timing.tcl tools/eco_patch.mk tools/eco_patch_synth.tcl

.PHONY: eco-patch eco-patch-bad-case eco-grade-bad-case

eco-patch: $(ECO_CHANGES)

# The base layout's netlists, layout and spare list, copied so that a rebuild of the base layout
# during the ECO changes nothing here. The final stage builds them and writes the spare list.
ECO_BASE_FILES := $(NETLIST) $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.odb \
                   $(RESULTS)/6_final.spef $(SPARE_LIST)

$(ECO_PATCH_SUMS)/base: $(FINAL_GDS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_BASE_FILES) > $@.new || { echo "eco-patch: the base layout is not built (make final)"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_PATCH_BASE)/copied: $(ECO_PATCH_SUMS)/base
	rm -rf $(ECO_PATCH_BASE) && mkdir -p $(ECO_PATCH_BASE)
	cp $(NETLIST) $(ECO_PATCH_BASE)/synth.v
	cp $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(ECO_PATCH_BASE)/
	cp $(SPARE_LIST) $(ECO_PATCH_BASE)/spare_cells.txt
	@touch $@

# Arrivals of every net of the base layout at SS, TT and FF, by the grade's functional constraints
ECO_TIMING   := $(addprefix $(ECO_PATCH)/timing_,$(addsuffix .txt,SS TT FF))
ECO_FUNC_SDC  = $(call eco_sdc,func)

$(ECO_PATCH)/timing_%.txt: $(ECO_PATCH_BASE)/copied eco/net_timing.tcl $(ECO_FUNC_SDC)
	@mkdir -p $(ECO_PATCH)
	@ODB=$(ECO_PATCH_BASE)/6_final.odb SPEF=$(ECO_PATCH_BASE)/6_final.spef SDC=$(ECO_FUNC_SDC) \
	  LIBS='$(call corner_libs,$*)' CORNER=$* OUT=$@ $(ECO_TIMING_RUN) eco/net_timing.tcl > $(ECO_PATCH)/timing_$*.log 2>&1 \
	  || { tail -5 $(ECO_PATCH)/timing_$*.log; exit 1; }
	@grep '^Net timing:' $(ECO_PATCH)/timing_$*.log

$(ECO_PATCH_SUMS)/patch: $(ECO_PATCH_BASE)/copied $(ECO_NETLIST) $(ECO_TIMING) $(ECO_PATCH_SCRIPTS) FORCE
	$(checksum)

ECO_LAYOUT_ARGS = --layout $(ECO_PATCH_BASE)/6_final.v --def $(ECO_PATCH_BASE)/6_final.def \
                   --spares $(ECO_PATCH_BASE)/spare_cells.txt

# Cut and patch logic, its synthesis, the spares and the change list, then the proof of the
# base layout with the change list against the patched netlist
$(ECO_CHANGES): $(ECO_PATCH_SUMS)/patch
	rm -rf $(ECO_PATCH)/cut $(ECO_PATCH)/proof $(ECO_PATCH)/*.txt.new && mkdir -p $(ECO_PATCH)/cut
	@echo "patch cut: log in $(ECO_PATCH)/cut.log"
	@python3 eco/derive_patch.py cut --period $(ECO_PERIOD_PS) --before $(ECO_PATCH_BASE)/synth.v --after $(ECO_NETLIST) $(ECO_LAYOUT_ARGS) \
	  --timing-ss $(ECO_PATCH)/timing_SS.txt --out $(ECO_PATCH)/cut > $(ECO_PATCH)/cut.log 2>&1 \
	  || { tail -20 $(ECO_PATCH)/cut.log; exit 1; }
	@grep -E '^(Changed points|  (changed|new) |Patch module)' $(ECO_PATCH)/cut.log
	$(call synthesize_eco_patch,$(ECO_PATCH)/cut)
	@python3 eco/map_patch.py --patch $(ECO_PATCH)/cut $(ECO_LAYOUT_ARGS) --timing $(ECO_TIMING) \
	  --out $(ECO_PATCH) > $(ECO_PATCH)/map.log 2>&1 || { tail -20 $(ECO_PATCH)/map.log; exit 1; }
	@cat $(ECO_PATCH)/map.log
	@python3 eco/verify_patch.py --layout $(ECO_PATCH_BASE)/6_final.v --changes $@ --assignment $(ECO_PATCH)/assignment.txt \
	  --after $(ECO_NETLIST) --points $(ECO_PATCH)/cut/changed_points.txt --out $(ECO_PATCH)/proof \
	  > $(ECO_PATCH)/proof.log 2>&1; status=$$?; tail -3 $(ECO_PATCH)/proof.log; \
	  if [ $$status -ne 0 ]; then mv $@ $@.failed; exit 1; fi

# Bad case: the change list with one input of a spare gate on its group's tie-high net must fail
# the proof
eco-patch-bad-case: $(ECO_CHANGES)
	@mkdir -p $(ECO_PATCH)/bad_case
	@sed -f tests/cases/eco_patch_wrong_connection.sed $(ECO_CHANGES) > $(ECO_PATCH)/bad_case/changes.txt
	@! cmp -s $(ECO_CHANGES) $(ECO_PATCH)/bad_case/changes.txt || { echo "FAIL bad case: the edit changed nothing"; exit 1; }
	@diff $(ECO_CHANGES) $(ECO_PATCH)/bad_case/changes.txt | grep '^[<>]' || true
	@if python3 eco/verify_patch.py --layout $(ECO_PATCH_BASE)/6_final.v --changes $(ECO_PATCH)/bad_case/changes.txt \
	  --assignment $(ECO_PATCH)/assignment.txt --after $(ECO_NETLIST) --points $(ECO_PATCH)/cut/changed_points.txt \
	  --out $(ECO_PATCH)/bad_case/proof > $(ECO_PATCH)/bad_case/proof.log 2>&1; then \
	  tail -3 $(ECO_PATCH)/bad_case/proof.log; echo "FAIL bad case: the proof passed a wrong connection"; exit 1; fi
	@grep -E '^(differs|FAIL)' $(ECO_PATCH)/bad_case/proof.log
	@echo "PASS bad case: the proof rejects the change list with one wrong connection"

# Bad case: net timing taken at another core_clk period than the grade's must stop the cut
eco-grade-bad-case: $(ECO_PATCH)/timing_SS.txt
	@mkdir -p $(ECO_PATCH)/grade_bad_case
	@sed -f tests/cases/eco_timing_other_period.sed $< > $(ECO_PATCH)/grade_bad_case/timing_SS.txt
	@! cmp -s $< $(ECO_PATCH)/grade_bad_case/timing_SS.txt || { echo "FAIL bad case: the edit changed nothing"; exit 1; }
	@if python3 eco/derive_patch.py cut --period $(ECO_PERIOD_PS) --before $(ECO_PATCH_BASE)/synth.v --after $(ECO_NETLIST) \
	  $(ECO_LAYOUT_ARGS) --timing-ss $(ECO_PATCH)/grade_bad_case/timing_SS.txt --out $(ECO_PATCH)/grade_bad_case/cut \
	  > $(ECO_PATCH)/grade_bad_case/cut.log 2>&1; then \
	  tail -3 $(ECO_PATCH)/grade_bad_case/cut.log; echo "FAIL bad case: the cut took timing at another period"; exit 1; fi
	@grep -E '^FAIL ECO patch: .* timed with core_clk at 1000 ps, the grade.s period is $(ECO_PERIOD_PS) ps' \
	  $(ECO_PATCH)/grade_bad_case/cut.log || { tail -3 $(ECO_PATCH)/grade_bad_case/cut.log; \
	  echo "FAIL bad case: the cut failed for another reason"; exit 1; }
	@echo "PASS bad case: the cut refuses net timing at another period than the grade's $(ECO_PERIOD_PS) ps"
