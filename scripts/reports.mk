# Reports on the final layout

include tools/reports.mk

REPORT_DIR = $(FLOW_BUILD)/reports
REPORT_THREADS := 4
REPORT_INPUTS = $(FLOW_BUILD)/final.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/steps.tcl $(PNR_LATE_HOOKS) $(PNR_REPORT_HOOKS)
# each corner in a session of its own: with several loaded, the fast one takes slow delays
report_libs = $(call cell_libs,$(FLOW_LATE_VTS),$(1)) $(FLOW_MACRO_LIBS)
report_delay = $(if $(filter SS,$(1)),max,min)
# the layout tool's command for reports stands in the tool layer
report_run = $(or $(PNR_REPORT_RUN),$(error PNR_REPORT_RUN is not set, so no report session can run))
REPORT_ENV = $(FLOW_ENV) FLOW_HOOKS=$(CURDIR)/$(PNR_REPORT_HOOKS) NUM_CORES=$(REPORT_THREADS) \
  STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/final.odb

.PHONY: worst-paths hold-buffers

# Ten worst setup paths at SS and hold paths at FF in func, and the logic that the respin touches
worst-paths: $(REPORT_DIR)/paths_SS.txt $(REPORT_DIR)/paths_FF.txt
	$(PYTHON) scripts/worst_paths.py $^

$(REPORT_DIR)/paths_%.txt: $(REPORT_INPUTS) $(FLOW_SCRIPTS)/paths.tcl $(FLOW_SCRIPTS)/open_layout.tcl
	@mkdir -p $(REPORT_DIR)
	@echo "paths: $* in func"
	@$(REPORT_ENV) REPORT_MODE=func REPORT_CORNER=$* REPORT_DELAY=$(call report_delay,$*) \
	  REPORT_LIBS="$(call report_libs,$*)" REPORT_FILE=$(CURDIR)/$@.partial \
	  $(report_run) $(FLOW_SCRIPTS)/paths.tcl > $(REPORT_DIR)/paths_$*.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/paths_$*.log; echo "paths: $* failed, see $(REPORT_DIR)/paths_$*.log"; exit 1; }
	@mv $@.partial $@

# Hold cells by the class of path they serve, in the flow's own mode at FF, as repair saw them.
# HOLD_LAYOUT names a finished layout folder to count instead of the flow's own. It is read
# as it stands and never rebuilt, so its listing is traced again on every call, as it is
# with HOLD_ENV.
HOLD_LAYOUT ?=
# more settings of the timing session, such as the constraints that a layout's own flow read
HOLD_ENV ?=
HOLD_ARGS ?=
hold_layout = $(or $(HOLD_LAYOUT),$(FLOW_BUILD))
hold_inputs = $(if $(HOLD_LAYOUT),FORCE,$(REPORT_INPUTS) $(if $(HOLD_ENV),FORCE)) $(FLOW_SCRIPTS)/hold_buffers.tcl \
  $(FLOW_SCRIPTS)/open_layout.tcl

hold-buffers: $(REPORT_DIR)/hold_cells.txt scripts/hold_buffers.py
	$(PYTHON) scripts/hold_buffers.py --listing $< --final-def $(hold_layout)/final.def \
	  --placed-def $(hold_layout)/place.def $(HOLD_ARGS)

$(REPORT_DIR)/hold_cells.txt: $(hold_inputs)
	@for file in final.odb final.def synth.v place.def; do \
	  test -f $(hold_layout)/$$file || { echo "hold cells: FAIL: no $(hold_layout)/$$file"; exit 1; }; done
	@mkdir -p $(REPORT_DIR)
	@echo "hold cells: tracing $(hold_layout)/final.odb in the flow's own mode at FF"
	@$(REPORT_ENV) STAGE_INPUT=$(abspath $(hold_layout)/final.odb) REPORT_SYNTH_NETLIST=$(abspath $(hold_layout)/synth.v) \
	  $(HOLD_ENV) REPORT_MODE=flow REPORT_LIBS="$(call report_libs,FF)" REPORT_FILE=$(abspath $@).partial \
	  $(report_run) $(FLOW_SCRIPTS)/hold_buffers.tcl > $(REPORT_DIR)/hold_cells.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/hold_cells.log; echo "hold cells: failed, see $(REPORT_DIR)/hold_cells.log"; exit 1; }
	@grep "^hold cells:" $(REPORT_DIR)/hold_cells.log
	@mv $@.partial $@

# Port path slacks of the flow's own timing against the sign-off's, on one layout and
# one sign-off run of it, with both corners loaded as in the stages from the tree on
PORT_GAP_LAYOUT ?= $(FLOW_BUILD)/final.odb
PORT_GAP_SIGNOFF ?= $(BUILD)/signoff/$(FLOW_DESIGN)
PORT_GAP_SDC ?= $(FLOW_SDC)
PORT_GAP_MODE ?= func
# the hooks of the flow whose timing is compared; B0's read the constraints again once extracted
PORT_GAP_HOOKS ?= $(PNR_REPORT_HOOKS)
PORT_GAP_DIR ?= $(BUILD)/port_gap/$(basename $(notdir $(PORT_GAP_SDC)))
# the fast views of the macros that the layout was built with, beside it
PORT_GAP_KIT ?= $(dir $(PORT_GAP_LAYOUT))kit
PORT_GAP_FAST_LIBS = $(call cell_libs,$(FLOW_LATE_VTS),FF) $(foreach macro,$(FLOW_MACROS),$(PORT_GAP_KIT)/$(macro)_fast.lib)

.PHONY: port-gap
port-gap: $(PORT_GAP_LAYOUT) $(FLOW_SCRIPTS)/port_gap.tcl $(filter $(PORT_GAP_KIT)/%,$(PORT_GAP_FAST_LIBS))
	@mkdir -p $(PORT_GAP_DIR)
	$(PYTHON) scripts/port_gap.py select --signoff $(PORT_GAP_SIGNOFF) --mode $(PORT_GAP_MODE) \
	  --out $(PORT_GAP_DIR)/paths.txt
	@echo "port gap: flow timing of $(PORT_GAP_LAYOUT) with $(PORT_GAP_SDC)"
	@rm -f $(PORT_GAP_DIR)/flow_slacks.txt $(PORT_GAP_DIR)/flow.sdc
	@$(REPORT_ENV) FLOW_HOOKS=$(CURDIR)/$(PORT_GAP_HOOKS) STAGE_INPUT=$(abspath $(PORT_GAP_LAYOUT)) LIB_FILES="$(FLOW_LATE_LIBS)" \
	  FAST_LIB_FILES="$(PORT_GAP_FAST_LIBS)" SDC_FILE=$(abspath $(PORT_GAP_SDC)) PORT_GAP_MODE=$(PORT_GAP_MODE) \
	  PORT_GAP_DIR=$(abspath $(PORT_GAP_DIR)) PORT_GAP_PATHS=$(abspath $(PORT_GAP_DIR))/paths.txt \
	  PORT_GAP_RESULT=$(abspath $(PORT_GAP_DIR))/flow_slacks.txt \
	  $(report_run) $(FLOW_SCRIPTS)/port_gap.tcl > $(PORT_GAP_DIR)/port_gap.log 2>&1 \
	  || { tail -20 $(PORT_GAP_DIR)/port_gap.log; echo "port gap: failed, see $(PORT_GAP_DIR)/port_gap.log"; exit 1; }
	@grep "^port gap:\|^port reference:" $(PORT_GAP_DIR)/port_gap.log
	$(PYTHON) scripts/port_gap.py table --paths $(PORT_GAP_DIR)/paths.txt --flow $(PORT_GAP_DIR)/flow_slacks.txt \
	  --sdc $(PORT_GAP_DIR)/flow.sdc --out $(PORT_GAP_DIR)/port_gap.rst

# The flow's allowances against the gap that port-gap measured on the same layout
.PHONY: port-allowances
port-allowances:
	$(PYTHON) scripts/port_gap.py check --paths $(PORT_GAP_DIR)/paths.txt --flow $(PORT_GAP_DIR)/flow_slacks.txt \
	  --allowances $(PORT_GAP_DIR)/allowances.txt
