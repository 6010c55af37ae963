# A metal-only ECO on the routed database of the head's final layout
#
# rtl/ and tb/ stay as the layout was built. The ECO's RTL change (ECO_RTL_PATCH) and testbench
# change (ECO_TB_PATCH, optional) are applied to copies in build/eco/src, and the ECO's netlist is
# the patched RTL synthesized with the block's own script and constraints. ECO_CONFIG names the
# ECO's sign-off configuration, whose design file lists the copies (see eco/design.json).

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_SUMS     := $(ECO)/sums
ECO_SYNTH    := $(ECO)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_STAMP    := $(ECO_SRC)/applied

# Speed grade of the base layout, which sets the core_clk period and the mode constraints that the
# ECO is timed by
ECO_GRADES     := 1200:833 941:941
ECO_PERIOD_PS   = $(or $(patsubst $(GRADE):%,%,$(filter $(GRADE):%,$(ECO_GRADES))),$(error GRADE is 1200 or 941, not $(GRADE)))
eco_sdc         = $(call grade_sdc,$(1),$(GRADE))

ECO_RTL_PATCH ?=
ECO_TB_PATCH  ?=
ECO_CONFIG    ?=
ECO_PATCHES   := $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
ECO_GIVEN      = test -s "$(ECO_RTL_PATCH)" || { echo "eco: give the ECO's RTL change as ECO_RTL_PATCH"; exit 1; }

.PHONY: eco-sources eco-synth eco-function

# Patched copies of the RTL and testbench
eco-sources: $(ECO_STAMP)

$(ECO_SUMS)/sources: rtl/*.sv tb/*.sv $(ECO_PATCHES) FORCE
	$(checksum)

$(ECO_STAMP): $(ECO_SUMS)/sources
	@$(ECO_GIVEN)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then \
	    echo "eco-sources: $$patch"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  fi; \
	done
	@touch $@

$(ECO_RTL): $(ECO_STAMP)

# Synthesis of the patched RTL, as make synth does for the head
eco-synth: $(ECO_NETLIST)

$(ECO_SUMS)/synth: $(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(checksum)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL)
$(ECO_NETLIST): $(ECO_SUMS)/synth
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH))
	@awk '$$1 ~ /_ASAP7_75t_[A-Z]+$$/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "SLVT: %d of %d cells (%.1f%%)\n", slvt, cells, 100 * slvt / cells; exit (cells == 0 || 100 * slvt > 35 * cells) }' $@

# Design, testbench, coverage and mutants of the patched copies
ECO_FUNCTION_CHECKS ?= design,bench,coverage,mutants

eco-function: $(ECO_STAMP)
	@test -s "$(ECO_CONFIG)" || { echo "eco-function: give the ECO's sign-off configuration as ECO_CONFIG"; exit 1; }
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(ECO_FUNCTION_CHECKS) --out build/signoff/eco_function
