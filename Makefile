# Dorsten-CBU build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci test-model signoff-ci signoff-early signoff signoff-a0 signoff-a1 a1-faults readme-picture clean

all: ci

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/a1.mk
include flow/release.mk
include flow/b0.mk
include flow/c0.mk
include scripts/views_compare.mk
include flow/views.mk
-include model/murphi/model.mk
include scripts/checks.mk
include scripts/xor.mk
include tb/checks.mk
include tb/compare.mk
include tb/c0_checks.mk
include scripts/reports.mk

# reference model tests
test-model:
	$(PYTHON) -m pytest -q model

# lock, design, bench, coverage and mutants through the sign-off command
signoff-ci:
	signoff run signoff/dorsten_cbu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

# constraints and taps of the placed design
signoff-early: $(PLACED_DEF)
	signoff run signoff/dorsten_cbu.toml --early $(PLACED_DEF)

# The whole sign-off of the four revisions: each layout to GDS, the sign-off command and
# the project's own checks, then the GDS XOR of A0 and A1. Every part runs, and the target
# fails at the end if any part failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
# SIGNOFF_SIDE_BY_SIDE=1 runs B0's part and then C0's beside A0's and A1's, their output in
# $(BUILD)/signoff_b0_c0.log; A0's layout, which B0's and C0's frozen tables read, is built
# first, B0 and C0 share no build folder with A0 and A1, and the layout
# stages keep their own pinned thread counts, so the layouts come out as they do one after
# another. C0 never runs beside B0, because three sign-off runs at once exceed the memory.
SIGNOFF_ARGS ?=
SIGNOFF_SIDE_BY_SIDE ?= 0
signoff:
	@status=0; mkdir -p $(BUILD); rm -f $(BUILD)/signoff_b0_c0.status; \
	$(MAKE) final || exit 1; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	  echo "signoff: B0 and then C0 beside A0 and A1, their output in $(BUILD)/signoff_b0_c0.log"; \
	  { status_b0=0; $(MAKE) signoff-b0 > $(BUILD)/signoff_b0_c0.log 2>&1 || status_b0=1; \
	    $(MAKE) signoff-c0 >> $(BUILD)/signoff_b0_c0.log 2>&1 || status_b0=1; \
	    echo $$status_b0 > $(BUILD)/signoff_b0_c0.status; } & \
	fi; \
	$(MAKE) signoff-a0 || status=1; \
	$(MAKE) signoff-a1 || status=1; \
	$(MAKE) gds-xor || status=1; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	  wait; \
	  echo "signoff: B0's and C0's parts, from $(BUILD)/signoff_b0_c0.log:"; cat $(BUILD)/signoff_b0_c0.log; \
	  test "$$(cat $(BUILD)/signoff_b0_c0.status 2>/dev/null)" = 0 || { echo "signoff: B0's or C0's part failed"; status=1; }; \
	else \
	  $(MAKE) signoff-b0 || status=1; \
	  $(MAKE) signoff-c0 || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: a part failed, see above"; fi; \
	exit $$status

# B0's and C0's sign-off runs read A0's final layout in their frozen tables, and their
# views are compared with A0's, so a build from an empty folder makes those first
signoff-b0 signoff-c0: final
b0-views c0-views: views

# revision A0
signoff-a0: final
	signoff run signoff/dorsten_cbu.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) reset-xcheck
	$(MAKE) lane-checks
	$(MAKE) layout-checks

# revision A1, judged against its resynthesized RTL and compared with A0's layout; its
# planted faults patch the A1 copy that a1-source writes
signoff-a1: a1-source a1 a1-synth
	signoff run signoff/dorsten_cbu_a1.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) a1-equivalence A1_NETLIST=$(A1_FLOW_BUILD)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(A1_FLOW_BUILD)/final.v SIM_CHECKS_BUILD=$(BUILD)/simchecks_a1
	$(MAKE) lane-checks LANE_TREE=$(A1_BUILD)/src LANE_BUILD=$(BUILD)/lane_checks_a1
	$(MAKE) check-slvt check-spares check-clocks FINAL_DEF=$(A1_FLOW_BUILD)/final.def

# A1's planted faults alone
a1-faults: a1-source
	signoff run signoff/dorsten_cbu_a1.toml --only faults -j $(THREADS) --out $(BUILD)/signoff/a1_faults

# the README's layout picture, from the final layout's picture
readme-picture: picture
	cp $(FLOW_BUILD)/final.png doc/images/dorsten_cbu.png

# everything that CI runs
ci: check-release-inputs test-model signoff-ci lane-checks proof-credit reset-response-check ci-flow check-floorplan equivalence signoff-early c0-ci c0-compare c0-compare-control \
  c0-compare-tree c0-compare-tree-control c0-tracker-cosim c0-tracker-cosim-control

clean:
	rm -rf $(BUILD)/*
