# Revision C0: the 1.2 GHz grade, A1's function laid out afresh from B0's flow

# Late changes built in, as for B0; C0_CHANGES=change2 builds C0 without change 1 in a folder
# of its own
C0_CHANGES ?= change1 change2
C0_BUILD ?= build/c0$(if $(filter change1,$(C0_CHANGES)),,_$(subst $(space),_,$(strip $(C0_CHANGES))))
C0_DESIGN = $(C0_BUILD)/design.json
C0_SOURCE = $(C0_BUILD)/src
C0_RTL_LIST = $(PYTHON) -c "import json; print(' '.join(json.load(open('$(C0_DESIGN)'))['files']))"
# C0's timing patches against A1's tree: eco/c0_*.patch with either change set, and
# eco/c0change1_*.patch, which retime change 1's own logic, only with change 1
C0_PATCHES = $(sort $(wildcard eco/c0_*.patch)) $(if $(filter change1,$(C0_CHANGES)),$(sort $(wildcard eco/c0change1_*.patch)))
# clk_core's period (ns) in C0's design description, which the bench runs at
C0_PERIOD_NS := 0.833
# C0's constraints: the block's, with clk_core at 833 ps
C0_SDC := constraints/dorsten_cbu_c0.sdc
C0_SDC_INPUTS := $(C0_SDC) $(FLOW_SDC) constraints/ahb_reset_response.sdc

.PHONY: c0-b0-paths c0-place-paths c0-source c0-a1-source c0-bench

# The A1 tree of the change set, then C0's copy of it with the timing patches
c0-source: $(C0_DESIGN)

c0-a1-source:
	@$(MAKE) --no-print-directory a1-source A1_BUILD=$(C0_BUILD)/a1 A1_CHANGES="$(C0_CHANGES)"

$(C0_BUILD)/source.inputs: FORCE c0-a1-source
	@$(STAMP) $@ $(C0_BUILD)/a1/source.inputs $(C0_PATCHES) flow/c0.mk eco/a1_design.py scripts/c0_design.py \
	  --text "$(C0_CHANGES) $(C0_PERIOD_NS)"

$(C0_DESIGN): $(C0_BUILD)/source.inputs
	rm -rf $(C0_SOURCE) $@
	cp -r $(C0_BUILD)/a1/src $(C0_SOURCE)
	@for patch in $(C0_PATCHES); do \
	  echo "c0: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(C0_SOURCE) < $$patch \
	    || { echo "c0: $$patch does not apply to A1's tree with $(C0_CHANGES)"; exit 1; }; \
	done
	$(PYTHON) eco/a1_design.py --source $(C0_SOURCE) --out $@.base --changes "$(C0_CHANGES) $(notdir $(C0_PATCHES))"
	$(PYTHON) scripts/c0_design.py --base $@.base --out $@ --period $(C0_PERIOD_NS) --sdc $(C0_SDC)

# The sign-off command's lock, design and bench checks on C0's sources
c0-bench: c0-source
	signoff run signoff/dorsten_cbu_c0.toml --only lock,design,bench -D c0=$(C0_BUILD) \
	  -j $(THREADS) --out $(BUILD)/signoff/$(notdir $(C0_BUILD))_bench

# B0's placed and routed layouts of the second drop timed at C0's period (SS, func), each
# failing endpoint sorted by unit and cause
C0_B0_PATHS := $(C0_BUILD)/b0_paths
c0-b0-paths: $(C0_B0_PATHS)/place_SS.txt $(C0_B0_PATHS)/final_SS.txt scripts/c0_path_table.py
	$(PYTHON) scripts/c0_path_table.py --placed $(C0_B0_PATHS)/place_SS.txt --routed $(C0_B0_PATHS)/final_SS.txt \
	  --out $(C0_B0_PATHS)/table.rst

c0_paths_wires = $(if $(filter final route eco,$(1)),routed,placed)
# $(1) folder of the listings, $(2) layout folder, $(3) whose layout, for the log
define c0_paths_rule
$(1)/%_SS.txt: $(2)/%.odb $(C0_SDC_INPUTS) $(FLOW_SCRIPTS)/c0_paths.tcl $(FLOW_SCRIPTS)/steps.tcl $(PNR_REPORT_HOOKS)
	@mkdir -p $(1)
	@echo "c0 paths: $(3) $$* layout at 833 ps, SS, func"
	@$$(REPORT_ENV) STAGE_INPUT=$$(abspath $$<) SDC_FILE=$(CURDIR)/$(C0_SDC) REPORT_MODE=func REPORT_CORNER=SS \
	  REPORT_WIRES=$$(call c0_paths_wires,$$*) REPORT_LIBS="$$(call report_libs,SS)" REPORT_FILE=$$(abspath $$@).partial \
	  $$(report_run) $(FLOW_SCRIPTS)/c0_paths.tcl > $(1)/$$*_SS.log 2>&1 \
	  || { tail -20 $(1)/$$*_SS.log; echo "c0 paths: failed, see $(1)/$$*_SS.log"; exit 1; }
	@grep "^c0 paths:\|^worst slack\|^tns" $(1)/$$*_SS.log
	@mv $$@.partial $$@
endef
$(eval $(call c0_paths_rule,$(C0_B0_PATHS),$(B0_BUILD),B0's))
$(eval $(call c0_paths_rule,$(C0_BUILD)/paths,$(C0_BUILD),C0's))

# C0's own placed layout, sorted the same way
c0-place-paths: $(C0_BUILD)/paths/place_SS.txt scripts/c0_path_table.py
	$(PYTHON) scripts/c0_path_table.py --placed $< --out $(C0_BUILD)/paths/table.rst

# Layout: B0's flow and tree settings, at C0's constraints. From the tree on, the port
# budgets count from each corner's own mean, as in B0.
C0_FLOW_SDC := constraints/dorsten_cbu_c0_flow.sdc
# A clock whose mean arrival at SS is still more than C0_LENGTHEN_TOLERANCE ps short of A0's
# after the routed flavour restore gets one C0_LENGTHEN_CELL after its root buffer. The
# root's own cell adds about 26 ps to hclk, within the restore's reach; a BUFx4 driving the
# root's long branch nets added 58 ps (runs/c0_hclk_trials.rst).
C0_LENGTHEN_CELL := BUFx16f_ASAP7_75t_R
C0_LENGTHEN_TOLERANCE := 5
C0_ROUTE_ENV = CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(B0_LATE_DONT_USE)" $(B0_SDC_ENV) \
  C0_LENGTHEN_CELL=$(C0_LENGTHEN_CELL) C0_LENGTHEN_TOLERANCE=$(C0_LENGTHEN_TOLERANCE)
C0_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(C0_BUILD) FLOW_RTL="$$($(C0_RTL_LIST))" FLOW_SDC=$(C0_SDC) \
  B0_FLOW_SDC=$(C0_FLOW_SDC) \
  CTS_SCRIPT=c0_cts CTS_SOURCES="$(FLOW_SCRIPTS)/b0_cts.tcl $(FLOW_SCRIPTS)/b0_clocks.tcl $(FLOW_SCRIPTS)/b0_ports.tcl $(FLOW_SCRIPTS)/scan.tcl \
    $(FLOW_SCRIPTS)/b0_band.tcl $(FLOW_SCRIPTS)/b0_scan.tcl $(FLOW_SCRIPTS)/b0_routed.tcl $(C0_FLOW_SDC) $(B0_FLOW_SDC) \
    $(C0_SDC_INPUTS) $(B0_FLOW_CLOCK_MEANS)" PNR_LATE_HOOKS=$(C0_HOOKS) \
  CTS_ENV='$$(B0_CTS_ENV)' ROUTE_ENV='$$(C0_ROUTE_ENV)' \
  SPARE_SHARE=$(B0_SPARE_SHARE) CLOCK_MAX_SKEW=$(B0_CLOCK_MAX_SKEW)
C0_HOOKS := tools/pnr_c0_hooks.tcl

# The routed stages' own stamps hold neither the settings that they are given beyond the
# flow's nor the scripts that only the hooks read, so these redo them when either changes
C0_ROUTED_SOURCES := $(addprefix $(FLOW_SCRIPTS)/,c0_clocks.tcl b0_routed.tcl b0_clocks.tcl b0_band.tcl) \
  $(C0_HOOKS) tools/pnr_b0_hooks.tcl $(C0_FLOW_SDC) constraints/dorsten_cbu_b0_flow.sdc constraints/dorsten_cbu_a1.sdc $(C0_SDC_INPUTS)
$(C0_BUILD)/routed.inputs: FORCE
	@mkdir -p $(C0_BUILD)
	@$(STAMP) $@ $(C0_ROUTED_SOURCES) --text "$(C0_ROUTE_ENV)"

$(C0_BUILD)/route.odb $(C0_BUILD)/eco.odb $(C0_BUILD)/final.odb: $(C0_BUILD)/routed.inputs

.PHONY: c0 c0-place c0-equivalence c0-early c0-ci c0-picture

# Layout to GDS and its picture
c0: c0-source
	@$(C0_MAKE) final

# The picture of C0's final layout in the documents
c0-picture: c0
	cp $(C0_BUILD)/final.png doc/images/dorsten_cbu_c0.png

# Through placement, as CI runs it
c0-place: c0-source
	@$(C0_MAKE) place

# Placed netlist against C0's RTL
c0-equivalence: c0-place
	@$(C0_MAKE) equivalence

# Early sign-off run on the placed layout
c0-early: c0-place
	signoff run signoff/dorsten_cbu_c0.toml --early $(C0_BUILD)/place.def -D c0=$(C0_BUILD) \
	  --out $(BUILD)/signoff/c0_early

c0-ci: c0-equivalence c0-early
	@$(C0_MAKE) check-floorplan

.PHONY: c0-final-equivalence c0-checks c0-scan-shift c0-reset-xcheck c0-lane-checks c0-reports c0-port-gap \
  c0-allowances c0-views c0-port-timing-changes signoff-c0

# Final netlist against C0's RTL, beside the synthesized netlist's stages
C0_EQUIV_DIR = $(realpath $(C0_BUILD))/final_equivalence
c0-final-equivalence: private FLOW_RTL = $(shell $(C0_RTL_LIST))
# a routed netlist holds the SLVT cells of the late stages
c0-final-equivalence: private FLOW_LIBS = $(FLOW_LATE_LIBS)
c0-final-equivalence: c0
	@echo "equivalence: $(C0_BUILD)/final.v against C0's RTL ($(C0_CHANGES))"
	@test -f $(C0_BUILD)/final.v || { echo "equivalence: $(C0_BUILD)/final.v is missing"; exit 1; }
	rm -rf $(C0_EQUIV_DIR)
	mkdir -p $(C0_EQUIV_DIR)/ref $(C0_EQUIV_DIR)/net
	$(call SYNTH_REF,$(C0_EQUIV_DIR)/ref/ref.v) > $(C0_EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(C0_EQUIV_DIR)/reference.log; exit 1; }
	cp $(C0_BUILD)/final.v $(C0_EQUIV_DIR)/net/place.v
	cp -r $(realpath $(C0_BUILD))/synth_stages $(C0_EQUIV_DIR)/stages
	printf '%s\n' "$$EQUIV_JOB" > $(C0_EQUIV_DIR)/job.yaml
	cd $(C0_EQUIV_DIR) && { $(EQUIV_RUN) job.yaml > equivalence.log 2>&1; status=$$?; \
	  tail -5 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: failed with exit $$status"; exit 1; fi; }
	@echo "equivalence: passed"

# Layout checks: utilization, SLVT, spares, and skew, insertion and mean arrival against A0's
c0-checks: c0
	@$(C0_MAKE) check-utilization check-slvt check-spares FINAL_DEF=$(C0_BUILD)/final.def
	$(CLOCK_CHECK) --def $(C0_BUILD)/final.def --work $(C0_BUILD)/clocks --skew 40 --insertion 450 \
	  --mean-reference $(B0_CLOCK_MEANS) --mean-tolerance 10

# Scan shift through every chain of the final netlist
c0-scan-shift: c0
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(C0_BUILD)/final.v SIM_CHECKS_BUILD=$(C0_BUILD)/simchecks

# Four-state reset check on C0's RTL, inside the patched copy
c0-reset-xcheck: c0-source
	cd $(C0_SOURCE) && $(PYTHON) $(ROOT)/scripts/reset_xcheck.py --design design.json --bench tb/reset_xcheck_tb.sv \
	  --build $(abspath $(C0_BUILD))/simchecks/reset_xcheck --simulator '$(SIM_CHECK_COMMAND)'

# The bound assertions of the lanes and units on C0's RTL
c0-lane-checks: c0-source
	@$(MAKE) --no-print-directory lane-checks LANE_TREE=$(C0_SOURCE) LANE_BUILD=$(C0_BUILD)/lane_checks

# Hold cells by class and the worst paths of the final layout, timed as C0's flow times them
c0-reports: c0
	@$(C0_MAKE) hold-buffers worst-paths HOLD_ENV='$$(B0_SDC_ENV)'

# The flow's and the sign-off's slacks on the worst port paths of the final layout, and the
# flow's allowances held against them
# C0_SIGNOFF_OUT names the folder of a sign-off run given its own --out, such as one of the
# slack check alone
C0_SIGNOFF_OUT ?= $(BUILD)/signoff/dorsten_cbu_c0
c0-port-gap: c0
	@$(C0_MAKE) port-gap PORT_GAP_LAYOUT=$(C0_BUILD)/final.odb PORT_GAP_SIGNOFF=$(C0_SIGNOFF_OUT) \
	  PORT_GAP_SDC=$(C0_FLOW_SDC) PORT_GAP_HOOKS=tools/pnr_b0_hooks.tcl PORT_GAP_DIR=$(C0_BUILD)/port_gap

c0-allowances: c0-port-gap
	@$(MAKE) --no-print-directory port-allowances PORT_GAP_DIR=$(C0_BUILD)/port_gap

# Hand-off views, with the abstract's pins held to A0's and the timing models compared
# with A0's at every port, against C0's period. The views copy the constraints beside
# themselves, where C0's cannot find the block's file that they read, so they take C0's
# constraints written out as one file without driving cells.
C0_VIEW_SDC = $(C0_BUILD)/views/no_driver.sdc
C0_VIEWS_COMPARE = VIEWS_CANDIDATE=$(C0_BUILD)/views VIEWS_NAMES="A0 C0" \
  VIEWS_CONSTRAINTS=$(C0_BUILD)/views/$(FLOW_DESIGN)_func.sdc VIEWS_PORT_LIST=doc/port_timing_changes_c0.rst
c0-views: c0 $(C0_VIEW_SDC)
	@$(C0_MAKE) views
	@$(MAKE) --no-print-directory compare-views $(C0_VIEWS_COMPARE)

# written at the top level, before the layout's own make reads the views' rules
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(C0_BUILD)))
$(C0_VIEW_SDC): $(C0_SDC_INPUTS)
	@mkdir -p $(dir $@)
	@count=$$(grep -ow 909 $(FLOW_SDC) | wc -l); \
	test "$$count" = 4 || { echo "c0: 909 appears $$count times in $(FLOW_SDC), not 4"; exit 1; }
	{ echo "# C0's constraints as one file without driving cells, written by flow/c0.mk for the views"; \
	  sed 's/\b909\b/833/g' $(FLOW_SDC) | grep -v "^ *set_driving_cell"; cat constraints/ahb_reset_response.sdc; } > $@
endif

# Renew the integration notes' list of C0's moved ports from the last comparison
c0-port-timing-changes:
	@$(MAKE) --no-print-directory port-timing-changes $(C0_VIEWS_COMPARE)

# The whole sign-off of C0: the sign-off command and the project's own checks. The
# allowance check reads this run's timing tables, so it follows the command.
signoff-c0: c0 c0-final-equivalence
	signoff run signoff/dorsten_cbu_c0.toml -j $(THREADS) -D c0=$(C0_BUILD) $(SIGNOFF_ARGS)
	@status=0; \
	$(MAKE) --no-print-directory c0-scan-shift || status=1; \
	$(MAKE) --no-print-directory c0-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory c0-lane-checks || status=1; \
	$(MAKE) --no-print-directory c0-checks || status=1; \
	$(MAKE) --no-print-directory c0-compare || status=1; \
	$(MAKE) --no-print-directory c0-compare-tree c0-tracker-cosim || status=1; \
	$(MAKE) --no-print-directory c0-allowances || status=1; \
	exit $$status
