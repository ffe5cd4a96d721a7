# Checks of C0's tree compare and burst tracker

# The trees default to those that c0-source writes, and c0-source runs first only then
C0_CHECKS_TREE ?= $(C0_SOURCE)
C0_CHECKS_A1_TREE ?= $(C0_BUILD)/a1/src
C0_CHECKS_BUILD ?= $(BUILD)/c0_checks
C0_CHECKS_SOURCE = $(if $(filter $(C0_SOURCE) $(C0_BUILD)/a1/src,$(C0_CHECKS_TREE) $(C0_CHECKS_A1_TREE)),c0-source)
C0_CHECKS_OUT = $(abspath $(C0_CHECKS_BUILD))
C0_CHECKS_ROOT = $(abspath $(C0_CHECKS_TREE))
C0_CHECKS_A1_ROOT = $(abspath $(C0_CHECKS_A1_TREE))

COMPARE_TREE_SEEDS := 1 2
TRACKER_COSIM_SEEDS := 1 2 3 4

# The controls hold bit 26 of the compare's equal term at 1, the valid term of entry
# 19's second completion hit at 1, and the live term of the tracker's scan at 0.
COMPARE_TREE_EDIT := s/equal\[i\] = equal\[i + span\] & equal\[i\];/equal[i] = equal[i + span] \& (equal[i] | (span == 1 \&\& i == 26));/
TRACKER_HIT_EDIT := s/assign hit_second = valid_q && cpl_live\[1\]/assign hit_second = (valid_q || i == 19) \&\& cpl_live[1]/
TRACKER_SCAN_EDIT := s/scan_live = scan_live | (scan_select\[i\] && entry_valid\[i\]);/scan_live = scan_live | 1'b0;/

# Fail a run unless it exits 0 with one pass line $(2) and no error line in its log $(1)
define c0_check_failed
{ [ $$status -ne 0 ] || grep -q "^ERROR" $(1) || [ "$$(grep -c '^$(2)$$' $(1))" != 1 ]; }
endef

# Run the bench $(2) on the file list in folder $(1) with each seed of $(3). Every run
# must pass with the line $(4), and $(5) names the check in the messages.
define c0_check_pass
	@for seed in $(3); do \
	  start=$$(date +%s); \
	  (cd $(1) && $(call SIM_RUN,$(1)/files.f,$(2)) +seed=$$seed) > $(1)/seed_$$seed.log 2>&1; status=$$?; \
	  if $(call c0_check_failed,$(1)/seed_$$seed.log,$(4)); then \
	    grep -m5 "^ERROR" $(1)/seed_$$seed.log; \
	    echo "$(5): seed $$seed FAILED with exit $$status, see $(1)/seed_$$seed.log"; exit 1; \
	  fi; \
	  grep "^[a-z]*: [0-9]" $(1)/seed_$$seed.log | tail -3; \
	  echo "$(5): seed $$seed passed in $$(( $$(date +%s) - start )) s"; \
	done
endef

# Run the bench $(2) on the edited copy in folder $(1) with seed 1. The run must fail
# with the message $(3), and $(4) names the control.
define c0_check_control
	@echo "$(4): control, which must fail with '$(3)'"
	@(cd $(1) && $(call SIM_RUN,$(1)/files.f,$(2)) +seed=1) > $(1)/seed_1.log 2>&1; status=$$?; \
	  if ! $(call c0_check_failed,$(1)/seed_1.log,$(5)); then \
	    echo "$(4): the control passed, see $(1)/seed_1.log"; exit 1; \
	  fi; \
	  grep -m2 "$(3)" $(1)/seed_1.log \
	    || { echo "$(4): the control failed without '$(3)', see $(1)/seed_1.log"; exit 1; }; \
	  echo "$(4): the control failed, as it must"
endef

# Copy the file $(2) into folder $(1) with the edit $(3), which must change it
define c0_check_edit
	@sed -e "$(3)" $(2) > $(1)/$(notdir $(2))
	@if cmp -s $(2) $(1)/$(notdir $(2)); then \
	  echo "c0 checks: the edit found nothing to change in $(2)"; exit 1; \
	fi
endef

.PHONY: c0-compare-tree c0-compare-tree-control c0-tracker-cosim c0-tracker-cosim-control

# The compare of the package against the plain compare, on every bit position
c0-compare-tree: $(C0_CHECKS_SOURCE)
	@test -f $(C0_CHECKS_ROOT)/rtl/cbu_pkg.sv || { echo "c0-compare-tree: no rtl/cbu_pkg.sv in $(C0_CHECKS_TREE)"; exit 1; }
	@rm -rf $(C0_CHECKS_OUT)/compare_tree && mkdir -p $(C0_CHECKS_OUT)/compare_tree
	@printf '%s\n' $(C0_CHECKS_ROOT)/rtl/cbu_pkg.sv $(ROOT)/tb/cbu_compare_tb.sv > $(C0_CHECKS_OUT)/compare_tree/files.f
	@echo "c0-compare-tree: less_than of $(C0_CHECKS_TREE) against the plain compare"
	$(call c0_check_pass,$(C0_CHECKS_OUT)/compare_tree,cbu_compare_tb,$(COMPARE_TREE_SEEDS),COMPARE PASS,c0-compare-tree)

c0-compare-tree-control: $(C0_CHECKS_SOURCE)
	@rm -rf $(C0_CHECKS_OUT)/compare_tree_control && mkdir -p $(C0_CHECKS_OUT)/compare_tree_control
	$(call c0_check_edit,$(C0_CHECKS_OUT)/compare_tree_control,$(C0_CHECKS_ROOT)/rtl/cbu_pkg.sv,$(COMPARE_TREE_EDIT))
	@printf '%s\n' $(C0_CHECKS_OUT)/compare_tree_control/cbu_pkg.sv $(ROOT)/tb/cbu_compare_tb.sv \
	  > $(C0_CHECKS_OUT)/compare_tree_control/files.f
	$(call c0_check_control,$(C0_CHECKS_OUT)/compare_tree_control,cbu_compare_tb,compare: bit 26:,c0-compare-tree,COMPARE PASS)

# Both trackers run side by side, A1's renamed with its own package. They share C0's
# clock gate, which must equal A1's.
define tracker_cosim_setup
	@rm -rf $(1) && mkdir -p $(1)
	@cmp -s $(C0_CHECKS_A1_ROOT)/rtl/cbu_clock_gate.sv $(C0_CHECKS_ROOT)/rtl/cbu_clock_gate.sv \
	  || { echo "c0-tracker-cosim: the clock gates of $(C0_CHECKS_A1_TREE) and $(C0_CHECKS_TREE) differ"; exit 1; }
	@sed -e 's/^package cbu_pkg;$$/package cbu_a1_pkg;/' $(C0_CHECKS_A1_ROOT)/rtl/cbu_pkg.sv > $(1)/cbu_a1_pkg.sv
	@sed -e 's/^module cbu_tracker$$/module cbu_tracker_a1/' -e 's/^  import cbu_pkg::\*;$$/  import cbu_a1_pkg::*;/' \
	  $(C0_CHECKS_A1_ROOT)/rtl/cbu_tracker.sv > $(1)/cbu_tracker_a1.sv
	@grep -q "^package cbu_a1_pkg;" $(1)/cbu_a1_pkg.sv && grep -q "^module cbu_tracker_a1$$" $(1)/cbu_tracker_a1.sv \
	  && ! grep -q "cbu_pkg" $(1)/cbu_tracker_a1.sv \
	  || { echo "c0-tracker-cosim: the rename of A1's tracker and package is incomplete"; exit 1; }
	@printf '%s\n' $(C0_CHECKS_ROOT)/rtl/cbu_pkg.sv $(1)/cbu_a1_pkg.sv $(C0_CHECKS_ROOT)/rtl/cbu_clock_gate.sv \
	  $(C0_CHECKS_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(2) $(1)/cbu_tracker_a1.sv $(ROOT)/tb/cbu_tracker_cosim_tb.sv \
	  > $(1)/files.f
endef

# C0's tracker against A1's, on random traffic, at both outputs every cycle
c0-tracker-cosim: $(C0_CHECKS_SOURCE)
	$(call tracker_cosim_setup,$(C0_CHECKS_OUT)/tracker_cosim,$(C0_CHECKS_ROOT)/rtl/cbu_tracker.sv)
	@echo "c0-tracker-cosim: the tracker of $(C0_CHECKS_TREE) against $(C0_CHECKS_A1_TREE)"
	$(call c0_check_pass,$(C0_CHECKS_OUT)/tracker_cosim,cbu_tracker_cosim_tb,$(TRACKER_COSIM_SEEDS),COSIM PASS,c0-tracker-cosim)

c0-tracker-cosim-control: $(C0_CHECKS_SOURCE)
	$(call tracker_cosim_setup,$(C0_CHECKS_OUT)/tracker_hit_control,$(C0_CHECKS_OUT)/tracker_hit_control/cbu_tracker.sv)
	$(call c0_check_edit,$(C0_CHECKS_OUT)/tracker_hit_control,$(C0_CHECKS_ROOT)/rtl/cbu_tracker.sv,$(TRACKER_HIT_EDIT))
	$(call c0_check_control,$(C0_CHECKS_OUT)/tracker_hit_control,cbu_tracker_cosim_tb,outputs differ,c0-tracker-cosim hit,COSIM PASS)
	$(call tracker_cosim_setup,$(C0_CHECKS_OUT)/tracker_scan_control,$(C0_CHECKS_OUT)/tracker_scan_control/cbu_tracker.sv)
	$(call c0_check_edit,$(C0_CHECKS_OUT)/tracker_scan_control,$(C0_CHECKS_ROOT)/rtl/cbu_tracker.sv,$(TRACKER_SCAN_EDIT))
	$(call c0_check_control,$(C0_CHECKS_OUT)/tracker_scan_control,cbu_tracker_cosim_tb,outputs differ,c0-tracker-cosim scan,COSIM PASS)
