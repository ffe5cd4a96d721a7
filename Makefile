# Dorsten-CBU build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci test-model signoff-ci signoff-early signoff readme-picture clean

all: ci

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include flow/a1.mk
-include model/murphi/model.mk
include scripts/checks.mk
include scripts/xor.mk
include tb/checks.mk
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

# the whole sign-off: the layout to GDS, the command, then the project's own checks;
# SIGNOFF_ARGS=--record renews runs/signoff.csv, the figures that later runs are held to
SIGNOFF_ARGS ?=
signoff: final
	signoff run signoff/dorsten_cbu.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_BUILD)/final.v
	$(MAKE) reset-xcheck
	$(MAKE) layout-checks

# the README's layout picture, from the final layout's picture
readme-picture: picture
	cp $(FLOW_BUILD)/final.png doc/images/dorsten_cbu.png

# everything that CI runs
ci: test-model signoff-ci lane-checks proof-credit ci-flow check-floorplan equivalence signoff-early

clean:
	rm -rf $(BUILD)/*
