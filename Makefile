# Brant-L2S build and checks

THREADS  ?= 4
LEVELS   := l2s_bank l2s_tag brant_l2s
FLOW     := $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)
SIGNOFF  := signoff run
CI_OUT   := build/signoff-ci

.PHONY: ci function early flow-ci floorplan-check reset-xcheck model synth place signoff clean

# Continuous integration
ci: function flow-ci early floorplan-check reset-xcheck

# RTL, bench and mutants on the assembled slice
function:
	$(SIGNOFF) signoff/brant_l2s.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/function

# The bank through global placement, with the flow's own constraint and supply checks
flow-ci:
	$(FLOW) LEVEL=l2s_bank ci

# Constraints of every level before routing
early: flow-ci
	$(FLOW) LEVEL=l2s_tag synth
	$(FLOW) LEVEL=brant_l2s synth
	$(SIGNOFF) signoff/l2s_bank.toml --early build/l2s_bank/4_1_global.odb -j $(THREADS) --out $(CI_OUT)/early_l2s_bank
	$(SIGNOFF) signoff/l2s_tag.toml --early build/l2s_tag/synth.v -j $(THREADS) --out $(CI_OUT)/early_l2s_tag
	$(SIGNOFF) signoff/brant_l2s.toml --early build/brant_l2s/synth.v -j $(THREADS) --out $(CI_OUT)/early_brant_l2s

# Floorplan and scan targets on the placed bank
floorplan-check: flow-ci
	tests/floorplan_check/run.sh l2s_bank build/l2s_bank/4_1_global.odb

# Four-state reset simulation
reset-xcheck:
	tests/reset_xcheck/run.sh

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -f model/model.mk model

# Physical flow of every level
synth:
	for level in $(LEVELS); do $(FLOW) LEVEL=$$level synth || exit 1; done

place:
	$(FLOW) LEVEL=l2s_bank place
	$(FLOW) LEVEL=l2s_tag place
	$(FLOW) LEVEL=l2s_bank abstract
	$(FLOW) LEVEL=l2s_tag abstract
	$(FLOW) LEVEL=brant_l2s place

clean:
	rm -rf build/*
