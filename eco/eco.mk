# Revision A1 sources and synthesis

# Each late change is one or more patches eco/CHANGE_*.patch against the A0 tree.
# The changes touch different files, so they apply alone or together in any order.
A1_CHANGES ?= change1 change2
A1_BUILD ?= build/a1
A1_SOURCE = $(A1_BUILD)/src
A1_DESIGN = $(A1_BUILD)/design.json
# The AHB-Lite slave's reset response is mended in every change set, after the changes
A1_MENDS := reset_response
A1_PATCHES = $(foreach change,$(A1_CHANGES) $(A1_MENDS),$(sort $(wildcard eco/$(change)_*.patch)))
A1_INPUTS = design.json $(sort $(shell find rtl tb tests -type f))
# the RTL files of the patched copy, read once it is built
A1_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(A1_DESIGN)'))['files']))")
# netlist that a1-equivalence proves against the A1 RTL
A1_NETLIST ?= $(A1_BUILD)/synth.v

.PHONY: a1-source a1-synth a1-equivalence a1-bench

# Patched copy and its design description
a1-source: $(A1_DESIGN)

$(A1_BUILD)/source.inputs: FORCE
	@mkdir -p $(A1_BUILD)
	@$(STAMP) $@ $(A1_INPUTS) $(A1_PATCHES) eco/eco.mk eco/a1_design.py --text "$(A1_CHANGES)"

$(A1_DESIGN): $(A1_BUILD)/source.inputs
	@for change in $(A1_CHANGES) $(A1_MENDS); do \
	  ls eco/$${change}_*.patch > /dev/null 2>&1 || { echo "a1: no patch for $$change in eco/"; exit 1; }; \
	done
	rm -rf $(A1_SOURCE) $@
	mkdir -p $(A1_SOURCE)
	cp -r rtl tb tests design.json $(A1_SOURCE)/
	@for patch in $(A1_PATCHES); do \
	  echo "a1: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(A1_SOURCE) < $$patch \
	    || { echo "a1: $$patch does not apply to the A0 tree"; exit 1; }; \
	done
	$(PYTHON) eco/a1_design.py --source $(A1_SOURCE) --out $@ --changes "$(A1_CHANGES) $(A1_MENDS)"

# Synthesis of the A1 RTL by the flow's own stage, for the sign-off's equivalence
# with the layout after the ECO
a1-synth: $(A1_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(A1_BUILD) FLOW_RTL="$(A1_RTL)" FLOW_SDC=$(A1_SDC)

# A netlist against the A1 RTL, in the same job as the placed netlist against A0
A1_EQUIV_DIR = $(realpath $(A1_BUILD))/equivalence
a1-equivalence: private FLOW_RTL = $(A1_RTL)
# a routed netlist holds the SLVT cells of the late stages
a1-equivalence: private FLOW_LIBS = $(FLOW_LATE_LIBS)
a1-equivalence: a1-synth
	@echo "equivalence: $(A1_NETLIST) against the A1 RTL ($(A1_CHANGES))"
	@test -n "$(realpath $(A1_BUILD))" || { echo "equivalence: no A1 build folder"; exit 1; }
	@test -f $(A1_NETLIST) || { echo "equivalence: $(A1_NETLIST) is missing"; exit 1; }
	rm -rf $(A1_EQUIV_DIR)
	mkdir -p $(A1_EQUIV_DIR)/ref $(A1_EQUIV_DIR)/net
	$(call SYNTH_REF,$(A1_EQUIV_DIR)/ref/ref.v) > $(A1_EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(A1_EQUIV_DIR)/reference.log; exit 1; }
	cp $(A1_NETLIST) $(A1_EQUIV_DIR)/net/place.v
	cp -r $(realpath $(A1_BUILD))/synth_stages $(A1_EQUIV_DIR)/stages
	printf '%s\n' "$$EQUIV_JOB" > $(A1_EQUIV_DIR)/job.yaml
	cd $(A1_EQUIV_DIR) && { $(EQUIV_RUN) job.yaml > equivalence.log 2>&1; status=$$?; \
	  tail -5 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: failed with exit $$status"; exit 1; fi; }
	@echo "equivalence: passed"

# The sign-off command's lock, design and bench checks on the A1 sources
a1-bench: $(A1_DESIGN)
	signoff run signoff/dorsten_cbu_a1.toml --only lock,design,bench -D a1=$(A1_BUILD) \
	  -j $(THREADS) --out $(BUILD)/signoff/a1

# The bench's check of the slave's outputs in reset, on the A1 copy with the mend and on
# the same copy with the mend's RTL patch taken back: the resets run must pass on the first
# and fail on the second with the check's own message
RESET_RESPONSE_BUILD = $(abspath $(A1_BUILD))/reset_response
RESET_RESPONSE_MISS := ahb_hreadyout 0 just after hresetn was asserted

.PHONY: reset-response-check

reset-response-check: $(A1_DESIGN)
	@rm -rf $(RESET_RESPONSE_BUILD) && mkdir -p $(RESET_RESPONSE_BUILD)
	cp -r $(A1_SOURCE) $(RESET_RESPONSE_BUILD)/unmended
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(RESET_RESPONSE_BUILD)/unmended < eco/reset_response_rtl.patch
	@for tree in mended unmended; do \
	  root=$(abspath $(A1_SOURCE)); \
	  if [ $$tree = unmended ]; then root=$(RESET_RESPONSE_BUILD)/unmended; fi; \
	  (cd $$root && $(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))") \
	    | sed "s|^|$$root/|" > $(RESET_RESPONSE_BUILD)/$$tree.f; \
	  echo "reset response: resets run on the $$tree RTL"; \
	  (cd $$root && $(call SIM_RUN,$(RESET_RESPONSE_BUILD)/$$tree.f,dorsten_cbu_tb) +test=resets) \
	    > $(RESET_RESPONSE_BUILD)/$$tree.log 2>&1; \
	  echo "reset response: exit $$?, $$(grep -c '$(RESET_RESPONSE_MISS)' $(RESET_RESPONSE_BUILD)/$$tree.log) misses, $$(grep -c '^BENCH PASS' $(RESET_RESPONSE_BUILD)/$$tree.log) passes"; \
	done
	@grep -q '^BENCH PASS' $(RESET_RESPONSE_BUILD)/mended.log && ! grep -q '$(RESET_RESPONSE_MISS)' $(RESET_RESPONSE_BUILD)/mended.log \
	  || { echo "reset response: the resets run failed on the mended RTL, see $(RESET_RESPONSE_BUILD)/mended.log"; exit 1; }
	@grep -q '$(RESET_RESPONSE_MISS)' $(RESET_RESPONSE_BUILD)/unmended.log && ! grep -q '^BENCH PASS' $(RESET_RESPONSE_BUILD)/unmended.log \
	  || { echo "reset response: the resets run did not fail on the unmended RTL, see $(RESET_RESPONSE_BUILD)/unmended.log"; exit 1; }
	@grep -m1 '$(RESET_RESPONSE_MISS)' $(RESET_RESPONSE_BUILD)/unmended.log
	@echo "reset response: passed with the mend, failed without it"
