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

# Hold buffers by the class of path they sit on, in the flow's own mode at FF, as repair saw them
hold-buffers: $(REPORT_DIR)/hold_buffers.txt
	$(PYTHON) scripts/hold_buffers.py --listing $<

$(REPORT_DIR)/hold_buffers.txt: $(REPORT_INPUTS) $(FLOW_SCRIPTS)/hold_buffers.tcl $(FLOW_SCRIPTS)/open_layout.tcl
	@mkdir -p $(REPORT_DIR)
	@echo "hold buffers: tracing in the flow's own mode at FF"
	@$(REPORT_ENV) REPORT_MODE=flow REPORT_LIBS="$(call report_libs,FF)" REPORT_FILE=$(CURDIR)/$@.partial \
	  $(report_run) $(FLOW_SCRIPTS)/hold_buffers.tcl > $(REPORT_DIR)/hold_buffers.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/hold_buffers.log; echo "hold buffers: failed, see $(REPORT_DIR)/hold_buffers.log"; exit 1; }
	@grep "^hold buffers:" $(REPORT_DIR)/hold_buffers.log
	@mv $@.partial $@
