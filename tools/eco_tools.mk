# Synthesis of the ECO's copied logic as a module of its own, for the arrival of its inputs:
# $(call synthesize_patch,FOLDER) reads FOLDER/patch_module.v and .sdc, writes FOLDER/patch_synth.v
ECO_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

define synthesize_patch
	@echo "patch synthesis: $(SYNTH_EXE), log in $(1)/patch_synth.log"
	@$(SYNTH_EXE) --top eco1_patch $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
	  $(addprefix --dont-use ,$(ECO_DONT_USE)) --sdc $(1)/patch_module.sdc --same-polarity --goal speed \
	  -o $(1)/patch_synth.v $(1)/patch_module.v > $(1)/patch_synth.log 2>&1 || { tail -20 $(1)/patch_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1)/patch_synth.log || true
endef
