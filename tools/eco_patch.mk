# ECO patch: the synthesis of the patch logic onto the spare groups' masters, and the
# timing sessions on the base layout's routed database

# The spare groups' logic masters, which the patch synthesis alone may use
ECO_SPARE_MASTERS := INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22xp5_ASAP7_75t_L \
                      OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L BUFx4_ASAP7_75t_L

# One session a corner, each on one thread, so that three run side by side
ECO_TIMING_RUN := $(PNR_EXE) -exit -no_init -threads 1

# $(call synthesize_eco_patch,FOLDER): FOLDER/patch_module.v and .sdc to FOLDER/patch_synth.v
define synthesize_eco_patch
	@echo "patch synthesis: $(SYNTH_EXE) tools/eco_patch_synth.tcl, log in $(1)/patch_synth.log"
	@SYNTH_THREADS=$(ECO_PATCH_THREADS) SPARE_MASTERS='$(ECO_SPARE_MASTERS)' FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_EXE) tools/eco_patch_synth.tcl $(1) > $(1)/patch_synth.log 2>&1 || { tail -20 $(1)/patch_synth.log; exit 1; }
	@grep -E 'FLOW-04[04]' $(1)/patch_synth.log || true
endef
