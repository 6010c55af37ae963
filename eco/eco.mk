# ECO 1, the record-kind mask, on the routed database of release 1.0
#
# The 1.0 RTL and testbench stay as they are. Their patched copies live in build/eco/src, and
# every ECO stage reads the 1.0 results that the main flow rebuilds.

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_SUMS     := $(ECO)/sums
ECO_SYNTH    := $(ECO)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_CONFIG   := signoff/$(TOP)_eco1.toml
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAMP    := $(ECO_SRC)/applied

.PHONY: eco-sources eco-synth eco-function

# Patched copies of the RTL and testbench
eco-sources: $(ECO_STAMP)

$(ECO_SUMS)/sources: rtl/*.sv tb/*.sv $(ECO_PATCHES) FORCE
	$(checksum)

$(ECO_STAMP): $(ECO_SUMS)/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test ! -s $$patch || patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL): $(ECO_STAMP)

# Synthesis of the patched RTL with the block's own script and constraints
eco-synth: $(ECO_NETLIST)

$(ECO_SUMS)/synth: $(ECO_STAMP) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL)
$(ECO_NETLIST): $(ECO_SUMS)/synth
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH))

# Design, testbench, coverage and mutants of the patched copies
eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(ECO_FUNCTION_CHECKS) --out build/signoff/eco1_function

ECO_FUNCTION_CHECKS ?= design,bench,coverage,mutants
