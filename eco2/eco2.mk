# ECO 2, stop on first failure and the revision ID, on the routed database of release 1.2
#
# rtl/ and tb/ stay release 1.2's. Their patched copies live in build/eco2/src, and the
# ECO's netlist is the patched RTL synthesized with the block's own script and constraints.

ECO2          := build/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_SUMS     := $(ECO2)/sums
ECO2_SYNTH    := $(ECO2)/synth
ECO2_NETLIST  := $(ECO2_SYNTH)/$(TOP).v
ECO2_CONFIG   := signoff/$(TOP)_eco2.toml
ECO2_RTL      := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_STAMP    := $(ECO2_SRC)/applied

# The testbench patch comes after the RTL patch, and may be missing or empty
ECO2_PATCHES  := eco2/rtl.patch $(wildcard eco2/tb.patch)

.PHONY: eco2-sources eco2-synth eco2-function

# Patched copies of the RTL and testbench
eco2-sources: $(ECO2_STAMP)

$(ECO2_SUMS)/sources: rtl/*.sv tb/*.sv $(ECO2_PATCHES) FORCE
	$(checksum)

$(ECO2_STAMP): $(ECO2_SUMS)/sources
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  if [ -s $$patch ]; then \
	    echo "eco2-sources: $$patch"; \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  fi; \
	done
	@touch $@

$(ECO2_RTL): $(ECO2_STAMP)

# Synthesis of the patched RTL, as make synth does for release 1.2
eco2-synth: $(ECO2_NETLIST)

$(ECO2_SUMS)/synth: $(ECO2_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(checksum)

$(ECO2_NETLIST): RTL_FILES = $(ECO2_RTL)
$(ECO2_NETLIST): $(ECO2_SUMS)/synth
	rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	$(call synthesize,$(ECO2_SYNTH))
	@awk '$$1 ~ /_ASAP7_75t_[A-Z]+$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "SLVT: %d of %d cells (%.1f%%)\n", slvt, cells, 100 * slvt / cells; exit (cells == 0 || 100 * slvt > 35 * cells) }' $@

# Design, testbench, coverage and mutants of the patched copies
ECO2_FUNCTION_CHECKS ?= design,bench,coverage,mutants

eco2-function: $(ECO2_STAMP)
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only $(ECO2_FUNCTION_CHECKS) --out build/signoff/eco2_function
