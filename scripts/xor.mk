# GDS XOR between revisions A0 and A1

PYTHON ?= python3
A0_GDS ?= $(FLOW_BUILD)/final.gds
A1_GDS ?= $(or $(A1_FLOW_BUILD),build/a1)/final.gds
XOR_BUILD ?= build/gds_xor
XOR_THREADS := 4
XOR_LYT = $(FLOW_LYT)

.PHONY: gds-xor gds-xor-selftest

# Compare both revisions flat, layer by layer: only V1 to M7 may differ
gds-xor:
	$(PYTHON) scripts/gds_xor.py compare --a0 $(A0_GDS) --a1 $(A1_GDS) --tech $(XOR_LYT) \
	  --threads $(XOR_THREADS) --out $(XOR_BUILD)

# Show that the check fails on changes below V1 and above M7, and passes on A0 itself
# and on a change to M2
gds-xor-selftest:
	$(PYTHON) scripts/gds_xor.py selftest --a0 $(A0_GDS) --tech $(XOR_LYT) \
	  --threads $(XOR_THREADS) --out $(XOR_BUILD)/selftest
