# Murphi models of the tag protocol, the tracker pipeline and the DRAM model's bank select, checked with Rumur

BUILD   := ../build/model
THREADS := 4
LIMIT   := 300
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16
SUDO    := $(if $(filter 0,$(shell id -u)),,sudo)

MODELS := tag_protocol tracker_pipeline dram_select

.PHONY: all model-fault rumur clean

all: $(MODELS:%=$(BUILD)/%.pass)
	@cat $^

rumur:
	@command -v rumur > /dev/null || $(SUDO) apt-get install -y rumur
	@command -v rumur > /dev/null || { echo "rumur is missing and could not be installed"; exit 1; }

# A run passes only on a clean exit, the verifier's "No error found" and a
# state count that can be read back. A time-out fails.
$(BUILD)/%.pass: %.m | rumur
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$states" ]; then \
	  echo "$*: FAILED (exit $$status after $$seconds s), see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: no error, $$states states in $$seconds s" > $@

# Broken variants. Each passes only when the checker reports its own error.
set_to = s/^  $(1) : [a-z0-9]*;/  $(1) : $(2);/

FAULTS := tracker-last-word-bypass tracker-young-tag tracker-response-report \
          tracker-duplicate-report tracker-set-clear tracker-duplicate-row \
          tracker-response-row protocol-late-response protocol-duplicate-keeps-older \
          select-same-bank-bypass select-decrement-between select-bypass-as-stored \
          select-bypass-needs-valid select-reset-clears-stage select-rp-copy-of-spacing \
          select-open-row-forward

tracker-last-word-bypass.model := tracker_pipeline
tracker-last-word-bypass.edit := $(call set_to,LAST_WORD_BYPASS,false)
tracker-last-word-bypass.expect := response judged against the entry of a request that has ended

tracker-young-tag.model := tracker_pipeline
tracker-young-tag.edit := $(call set_to,YOUNG_TAG_MISS,false)
tracker-young-tag.expect := response matched where the specification gives UNEXPECTED_TAG

tracker-response-report.model := tracker_pipeline
tracker-response-report.edit := $(call set_to,RESPONSE_YIELDS_TO_REPORT,false)
tracker-response-report.expect := response matched where the specification gives UNEXPECTED_TAG

tracker-duplicate-report.model := tracker_pipeline
tracker-duplicate-report.edit := $(call set_to,DUPLICATE_YIELDS_TO_REPORT,false)
tracker-duplicate-report.expect := DUPLICATE_TAG where the specification has none

tracker-set-clear.model := tracker_pipeline
tracker-set-clear.edit := $(call set_to,SET_OVER_CLEAR,false)
tracker-set-clear.expect := a valid bit stands for exactly one live request

# The collision rows as the interface states them
tracker-duplicate-row.model := tracker_pipeline
tracker-duplicate-row.edit := $(call set_to,DUPLICATE_WINDOW,0)
tracker-duplicate-row.expect := TIMEOUT for a request that the specification no longer tracks

tracker-response-row.model := tracker_pipeline
tracker-response-row.edit := $(call set_to,RESPONSE_WINDOW,0)
tracker-response-row.expect := TIMEOUT for a request that a response has already matched

protocol-late-response.model := tag_protocol
protocol-late-response.edit := $(call set_to,LATE_RESPONSE_TAKES_REUSED_TAG,false)
protocol-late-response.expect := response matched to another request

# The engine keeps the older request on a duplicate tag
protocol-duplicate-keeps-older.model := tag_protocol
protocol-duplicate-keeps-older.edit := s/^    table\[t\] := q;$$/    if isundefined(table[t]) then table[t] := q; end;/
protocol-duplicate-keeps-older.expect := response matched to another request

# DRAM model bank select
select_start := window start from the select registers matches the bank state
select_end := window end from the select registers matches the bank state

select-same-bank-bypass.model := dram_select
select-same-bank-bypass.edit := $(call set_to,SAME_BANK_BYPASS,false)
select-same-bank-bypass.expect := $(select_start)

select-decrement-between.model := dram_select
select-decrement-between.edit := $(call set_to,DECREMENT_BETWEEN,false)
select-decrement-between.expect := $(select_start)

select-bypass-as-stored.model := dram_select
select-bypass-as-stored.edit := $(call set_to,BYPASS_AS_STORED,false)
select-bypass-as-stored.expect := $(select_start)

select-bypass-needs-valid.model := dram_select
select-bypass-needs-valid.edit := $(call set_to,BYPASS_NEEDS_VALID,false)
select-bypass-needs-valid.expect := $(select_start)

select-reset-clears-stage.model := dram_select
select-reset-clears-stage.edit := $(call set_to,RESET_CLEARS_STAGE,false)
select-reset-clears-stage.expect := $(select_start)

select-rp-copy-of-spacing.model := dram_select
select-rp-copy-of-spacing.edit := $(call set_to,RP_COPY_OF_SPACING,false)
select-rp-copy-of-spacing.expect := $(select_end)

select-open-row-forward.model := dram_select
select-open-row-forward.edit := $(call set_to,OPEN_ROW_FORWARD,false)
select-open-row-forward.expect := $(select_start)

model-fault: $(FAULTS:%=$(BUILD)/fault/%.found)
	@cat $^

# One thread, so that the trace is a shortest one
$(BUILD)/fault/%.found: $(MODELS:%=%.m) | rumur
	@mkdir -p $(BUILD)/fault
	sed -e '$($*.edit)' $($*.model).m > $(BUILD)/fault/$*.m
	@if cmp -s $($*.model).m $(BUILD)/fault/$*.m; then echo "$*: the edit did not apply"; exit 1; fi
	rumur --threads 1 --output $(BUILD)/fault/$*.c $(BUILD)/fault/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/fault/$* $(BUILD)/fault/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/fault/$* > $(BUILD)/fault/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*.expect)' $(BUILD)/fault/$*.log; then \
	  echo "$*: expected error not reported (exit $$status), see $(BUILD)/fault/$*.log"; exit 1; \
	fi; \
	echo "$*: found \"$($*.expect)\"" > $@

clean:
	rm -rf $(BUILD)
