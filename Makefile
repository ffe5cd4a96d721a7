# Dorsten-CBU build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci test-model signoff-ci signoff-early clean

all: ci

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk
include scripts/checks.mk

# reference model tests
test-model:
	$(PYTHON) -m pytest -q model

# bench, design and mutants through the sign-off command
signoff-ci:
	signoff run signoff/dorsten_cbu.toml --only lock,design,bench,mutants

# constraints and taps of the placed design
signoff-early: $(PLACED_DEF)
	signoff run signoff/dorsten_cbu.toml --early $(PLACED_DEF)

# everything that CI runs
ci: test-model signoff-ci ci-flow check-floorplan equivalence signoff-early

clean:
	rm -rf $(BUILD)/*
