# Brant-L2S build and checks

THREADS  ?= 4
LEVELS   := l2s_bank l2s_tag brant_l2s
FLOW     := $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)
SIGNOFF  := signoff run
CI_OUT   := build/signoff-ci

.PHONY: ci function early flow-ci floorplan-check scan-shift reset-xcheck model synth place layout views signoff clean \
	layout-l2s_bank layout-l2s_tag layout-brant_l2s signoff-l2s_bank signoff-l2s_tag signoff-brant_l2s rsp-station-equiv verdict-check

# Continuous integration
ci: function flow-ci early floorplan-check scan-shift reset-xcheck rsp-station-equiv verdict-check

# RTL, bench, coverage and mutants on the assembled slice
function:
	$(SIGNOFF) signoff/brant_l2s.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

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

# Scan shift through every chain of the bank as stitched at global placement
scan-shift: flow-ci
	mkdir -p build/scan-shift
	ODB=build/l2s_bank/4_1_global.odb NETLIST=build/scan-shift/l2s_bank_global.v \
		openroad -no_init -no_splash -exit flow/scripts/netlist.tcl > build/scan-shift/netlist.log 2>&1
	tests/scan_shift/run.sh l2s_bank build/scan-shift/l2s_bank_global.v

# Four-state reset simulation
reset-xcheck:
	tests/reset_xcheck/run.sh

# S2 against its form before its choice was registered a cycle ahead
rsp-station-equiv:
	tests/rsp_station_equiv/run.sh

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -f model/model.mk model

# Physical flow of every level
synth:
	for level in $(LEVELS); do $(FLOW) LEVEL=$$level synth || exit 1; done

place:
	$(FLOW) LEVEL=l2s_bank place
	$(FLOW) LEVEL=l2s_tag place
	$(FLOW) LEVEL=l2s_bank abstract VIEW_STAGE=4_place
	$(FLOW) LEVEL=l2s_tag abstract VIEW_STAGE=4_place
	$(FLOW) LEVEL=brant_l2s place

# Every level to GDS, the partitions first, with their views from the final layout
# The partitions build side by side under make -j.
layout: layout-brant_l2s

layout-l2s_bank layout-l2s_tag: layout-%:
	$(FLOW) LEVEL=$* gds abstract

layout-brant_l2s: layout-l2s_bank layout-l2s_tag
	$(FLOW) LEVEL=brant_l2s gds

# Hand-off views of every level from its final layout, under build/views
views:
	$(MAKE) --no-print-directory -f flow/views.mk THREADS=$(THREADS)

# Sign-off of every level, each partition as soon as its layout is built and the top after both, since the top's
# levels check reads their runs. Every step runs, and the target fails at the end if any did. A level passes only
# on the verdict SIGNOFF PASS: SIGNOFF OPEN and SIGNOFF PARTIAL exit 0 too (release-5's tag was OPEN).
signoff-l2s_bank signoff-l2s_tag: signoff-%: layout-%
	@mkdir -p build/signoff
	@$(SIGNOFF) signoff/$*.toml -j $(THREADS) --out build/signoff/$*; echo $$? > build/signoff/$*.status

signoff-brant_l2s: layout-brant_l2s signoff-l2s_bank signoff-l2s_tag
	@$(SIGNOFF) signoff/brant_l2s.toml -j $(THREADS) --out build/signoff/brant_l2s; echo $$? > build/signoff/brant_l2s.status

signoff: signoff-brant_l2s
	@status=0; \
	for level in $(LEVELS); do \
		test "$$(cat build/signoff/$$level.status)" = 0 || { echo "$$level: sign-off did not pass"; status=1; }; \
		flow/scripts/signoff_verdict.sh build/signoff/$$level || status=1; \
		tests/scan_shift/run.sh $$level || status=1; \
	done; \
	tests/flat_timing/run.sh || status=1; \
	tests/layout_targets/run.sh build/l2s_bank/final.odb build/l2s_tag/final.odb build/brant_l2s/final.odb || status=1; \
	tests/reset_xcheck/run.sh || status=1; \
	exit $$status

# The sign-off verdict gate that the signoff target uses: a PASS report passes, an OPEN one and a missing one fail
verdict-check:
	flow/scripts/signoff_verdict.sh tests/cases/signoff_verdict_pass
	! flow/scripts/signoff_verdict.sh tests/cases/signoff_verdict_open
	! flow/scripts/signoff_verdict.sh tests/cases/signoff_verdict_missing

clean:
	rm -rf build/*
