# Revision A1: metal-only changes on the routed A0 layout

include tools/eco.mk

A1_FLOW_BUILD ?= build/a1
# the routed A0 database that every change starts from
A1_START ?= $(FLOW_BUILD)/final.odb
# changes in the order they are made, one left out builds A1 without it
A1_CHANGES ?= change2 change1

A1_ORDER := $(filter change2,$(A1_CHANGES)) $(filter change1,$(A1_CHANGES))
ifneq ($(words $(A1_ORDER)),$(words $(A1_CHANGES)))
  $(error A1_CHANGES may hold only change1 and change2, not "$(A1_CHANGES)")
endif
# the mends that every change set carries, made after the changes
A1_STAGES := $(A1_ORDER) $(A1_MENDS)
# Constraints of the netlists synthesized from A1's RTL with the reset response mended. The
# layout of A1 keeps A0's netlist, whose reset synchronizer gives hresetn no path to the
# outputs, so it keeps the block's constraints.
A1_SDC := constraints/dorsten_cbu_a1.sdc
A1_SDC_INPUTS := $(A1_SDC) constraints/dorsten_cbu.sdc constraints/ahb_reset_response.sdc

# Routing layers of the changed nets, and the layer below them, which keeps every wire
A1_BELOW_LAYER := M1
A1_MIN_LAYER := M2
A1_MAX_LAYER := M7
# branch length (um) beyond which a spare buffer or inverter beside the driver takes a
# signal, so that no existing path gets the load of a long branch
A1_TAP_REACH := 20
# distance (um) over which a spare buffer repeats a new net, so that its far inputs stay
# within the Liberty slew limit of 320 ps at the slow corner
A1_REPEAT_REACH := 80

A1_ENV = $(LATE_ENV) FLOW_HOOKS=$(CURDIR)/$(PNR_ECO_HOOKS) RESULTS_DIR=$(CURDIR)/$(A1_FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) ECO_BELOW_LAYER=$(A1_BELOW_LAYER) ECO_TAP_REACH=$(A1_TAP_REACH) \
  ECO_REPEAT_REACH=$(A1_REPEAT_REACH) \
  ECO_MIN_LAYER=$(A1_MIN_LAYER) ECO_MAX_LAYER=$(A1_MAX_LAYER) $(ROUTE_ENV)
A1_COMMON := $(LATE_COMMON) flow/a1.mk tools/eco.mk $(PNR_ECO_HOOKS)

# Input database of each stage: the change before it, or the A0 layout
A1_INPUT_change2 := $(A1_START)
A1_INPUT_change1 := $(if $(filter change2,$(A1_ORDER)),$(A1_FLOW_BUILD)/eco_change2.odb,$(A1_START))
A1_INPUT_reset_response := $(if $(A1_ORDER),$(A1_FLOW_BUILD)/eco_$(lastword $(A1_ORDER)).odb,$(A1_START))
A1_INPUT_final := $(if $(A1_STAGES),$(A1_FLOW_BUILD)/eco_$(lastword $(A1_STAGES)).odb,$(A1_START))

# Run one A1 stage: $(1) script, $(2) input database, $(3) stage name, $(4) its environment
define a1_stage
	@echo "a1: $(3)"
	@mkdir -p $(A1_FLOW_BUILD)
	@rm -f $(A1_FLOW_BUILD)/$(3).odb $(A1_FLOW_BUILD)/$(3).def
	@$(4) STAGE_INPUT=$(realpath $(2)) $(PNR_ECO_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(A1_FLOW_BUILD)/$(3).log 2>&1 \
	  || { tail -20 $(A1_FLOW_BUILD)/$(3).log; echo "a1: $(3) failed, see $(A1_FLOW_BUILD)/$(3).log"; exit 1; }
	@grep -h "^stage \|^eco: \|^The run ends" $(A1_FLOW_BUILD)/$(3).log || true
endef

.PHONY: a1 a1-timing

# One stage a change or mend, each on the database of the one before: $(1) its name,
# $(2) and $(3) the names of its environment and stamped files
define a1_change
$(A1_FLOW_BUILD)/eco_$(1).inputs: FORCE $(A1_INPUT_$(1)) $$(filter $(FLOW_BUILD)/kit/%,$$(FLOW_FAST_LIBS))
	@mkdir -p $(A1_FLOW_BUILD)
	@$$(STAMP) $$@ $(A1_INPUT_$(1)) $$($(3)) $(FLOW_SCRIPTS)/eco_$(1).tcl $(FLOW_SCRIPTS)/eco_spares.tcl --text "$$($(2))" "$$(PNR_VERSION)"

$(A1_FLOW_BUILD)/eco_$(1).odb: $(A1_FLOW_BUILD)/eco_$(1).inputs
	$$(call a1_stage,eco_$(1),$(A1_INPUT_$(1)),eco_$(1),$$($(2)))
endef
$(foreach change,$(A1_ORDER),$(eval $(call a1_change,$(change),A1_ENV,A1_COMMON)))
$(foreach mend,$(A1_MENDS),$(eval $(call a1_change,$(mend),A1_ENV,A1_COMMON)))

# Timing of each database, the start included, at one corner and mode a session,
# because with several corners loaded the fast view takes the slow delays
A1_TIMING_CORNERS := SS FF
A1_TIMING_MODES := func shift
A1_TIMING_STAGES := start $(addprefix eco_,$(A1_STAGES)) final
# further pins whose worst paths the reports give, such as the loads of a changed net
A1_TIMING_THROUGH ?=
A1_TIMING_REPORTS := $(foreach stage,$(A1_TIMING_STAGES),$(foreach corner,$(A1_TIMING_CORNERS),\
  $(foreach mode,$(A1_TIMING_MODES),$(A1_FLOW_BUILD)/timing_$(stage)_$(corner)_$(mode).rpt)))

a1-timing: $(A1_TIMING_REPORTS)

# $(1) stage, $(2) its database
define a1_timing
$(A1_FLOW_BUILD)/timing_$(1)_%.rpt: $(2) $(FLOW_SCRIPTS)/a1_timing.tcl $(FLOW_SCRIPTS)/open_layout.tcl $(FLOW_SCRIPTS)/steps.tcl tools/eco.mk $(PNR_ECO_HOOKS)
	@mkdir -p $(A1_FLOW_BUILD)
	@$$(FLOW_ENV) FLOW_HOOKS=$(CURDIR)/$(PNR_ECO_HOOKS) STAGE_INPUT=$$(realpath $(2)) \
	  TIMING_CORNER=$$(word 1,$$(subst _, ,$$*)) TIMING_MODE=$$(word 2,$$(subst _, ,$$*)) \
	  TIMING_LIBS="$$(call corner_libs,$$(word 1,$$(subst _, ,$$*)))" TIMING_REPORT=$(CURDIR)/$$@ \
	  TIMING_PATHS=$(CURDIR)/$$(@:.rpt=.paths) TIMING_THROUGH="$$(A1_TIMING_THROUGH)" \
	  $$(PNR_TIMING_RUN) $(FLOW_SCRIPTS)/a1_timing.tcl > $$(@:.rpt=.log) 2>&1 \
	  || { rm -f $$@; tail -20 $$(@:.rpt=.log); echo "a1: timing $(1) $$* failed, see $$(@:.rpt=.log)"; exit 1; }
	@grep -h "^timing: " $$(@:.rpt=.log)
endef
$(eval $(call a1_timing,start,$(A1_START)))
$(foreach stage,$(filter-out start,$(A1_TIMING_STAGES)),$(eval $(call a1_timing,$(stage),$(A1_FLOW_BUILD)/$(stage).odb)))

# Final database, DEF and netlist of A1
$(A1_FLOW_BUILD)/final.inputs: FORCE $(A1_INPUT_final) $(filter $(FLOW_BUILD)/kit/%,$(FLOW_FAST_LIBS))
	@mkdir -p $(A1_FLOW_BUILD)
	@$(STAMP) $@ $(A1_INPUT_final) $(A1_COMMON) $(FLOW_SCRIPTS)/a1_final.tcl --text "$(A1_ENV)" "$(PNR_VERSION)"

$(A1_FLOW_BUILD)/final.odb: $(A1_FLOW_BUILD)/final.inputs
	$(call a1_stage,a1_final,$(A1_INPUT_final),final,$(A1_ENV))

$(A1_FLOW_BUILD)/final.def $(A1_FLOW_BUILD)/final.v: $(A1_FLOW_BUILD)/final.odb

# GDS as for A0: cells from the kit's GDS, macros as empty cells, the grid up to M9
$(A1_FLOW_BUILD)/gds.inputs: FORCE $(A1_FLOW_BUILD)/final.def
	@$(STAMP) $@ $(A1_FLOW_BUILD)/final.def flow/gds.py flow/a1.mk --text "$(FLOW_CELL_GDS)" "$(FLOW_LYT)"

$(A1_FLOW_BUILD)/final.gds: $(A1_FLOW_BUILD)/gds.inputs
	@echo "a1: gds"
	klayout -zz -r flow/gds.py -rd def_file=$(A1_FLOW_BUILD)/final.def -rd tech_file=$(FLOW_LYT) \
	  -rd lef_files="$(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_MACRO_LEF)" -rd gds_files="$(FLOW_CELL_GDS)" \
	  -rd macro_lefs="$(FLOW_MACRO_LEF)" -rd out_file=$@ -rd top=$(FLOW_DESIGN) > $(A1_FLOW_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(A1_FLOW_BUILD)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(A1_FLOW_BUILD)/gds.log

a1: $(A1_FLOW_BUILD)/final.gds $(A1_FLOW_BUILD)/final.v a1-timing
