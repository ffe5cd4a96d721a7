# Hand-off views of one revision against another

PYTHON ?= python3
VIEWS_REFERENCE ?= build/dorsten_cbu/views
VIEWS_CANDIDATE ?= build/b0/views
VIEWS_REPORTS ?= $(VIEWS_CANDIDATE)
VIEWS_COMPARE_TOP ?= 10
VIEWS_COMPARE_CORNERS := SS TT FF
VIEWS_COMPARE_LIBERTY := $(addprefix compare-views-,$(VIEWS_COMPARE_CORNERS))

# Limits of the timing model checks: output transition over the reference's (%), and the
# change in ps that puts a port on the list of moved ports
VIEWS_TRANSITION_LIMIT ?= 10
VIEWS_MOVED_LIMIT ?= 10
VIEWS_NAMES ?= A0 B0
# the integration notes' list of moved ports that port-timing-changes renews
VIEWS_PORT_LIST ?= doc/port_timing_changes.rst
# Differences from the reference that the candidate must show, each with its reason: those of
# the reset response's mend where the candidate is B0 or C0, laid out afresh from its RTL
VIEWS_EXPECTED ?= $(if $(filter B0 C0,$(lastword $(VIEWS_NAMES))),flow/views_expected_reset_response.txt)

# Port budgets count from the reference's mean clock arrival, because the SoC was timed
# against the reference's views. Delays, loads and clocks come from the reference's own
# written constraints, and the input transitions from the constraints' driving cell.
VIEWS_CLOCK_MEANS ?= flow/a0_clock_means.txt
VIEWS_CONSTRAINTS ?= $(VIEWS_REFERENCE)/$(FLOW_DESIGN)_func.sdc
VIEWS_DRIVING_CELL ?= $(firstword $(shell sed -n 's/^ *set_driving_cell .*-lib_cell \([^ ]*\).*/\1/p' $(FLOW_SDC)))
views_driver_libs = $(foreach lib,$(call cell_libs,$(FLOW_LATE_VTS),$(1)),$(if $(findstring _INVBUF_,$(lib)),$(lib)))
views_changes = $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_REPORTS)/port_changes_$(corner).tsv)

.PHONY: compare-views compare-views-lef compare-views-ports port-timing-changes $(VIEWS_COMPARE_LIBERTY)

# Run every comparison even where one fails, so that all reports and the port list are written
compare-views:
	@mkdir -p $(VIEWS_REPORTS)
	@status=0; \
	$(MAKE) --no-print-directory -k compare-views-lef $(VIEWS_COMPARE_LIBERTY) || status=1; \
	$(MAKE) --no-print-directory compare-views-ports || status=1; \
	if [ $$status -ne 0 ]; then echo "compare-views: FAIL, see $(VIEWS_REPORTS)/compare_*.txt"; fi; \
	exit $$status

# Compare the abstract's outline and pins exactly
compare-views-lef:
	@mkdir -p $(VIEWS_REPORTS)
	$(PYTHON) scripts/compare_lef_pins.py --reference $(VIEWS_REFERENCE)/$(FLOW_DESIGN).lef \
	  --candidate $(VIEWS_CANDIDATE)/$(FLOW_DESIGN).lef --report $(VIEWS_REPORTS)/compare_lef.txt

# Compare the timing model of each corner, judge its output transitions and port budgets;
# VIEWS_MAX_DIFF (ps) also bounds every table's difference
$(VIEWS_COMPARE_LIBERTY): compare-views-%:
	@mkdir -p $(VIEWS_REPORTS)
	$(PYTHON) scripts/compare_liberty.py --corner $* --top $(VIEWS_COMPARE_TOP) \
	  $(if $(VIEWS_MAX_DIFF),--max-diff $(VIEWS_MAX_DIFF)) --transition-limit $(VIEWS_TRANSITION_LIMIT) \
	  --moved-limit $(VIEWS_MOVED_LIMIT) --constraints $(VIEWS_CONSTRAINTS) --clock-means $(VIEWS_CLOCK_MEANS) \
	  $(if $(VIEWS_EXPECTED),--expected $(VIEWS_EXPECTED)) \
	  --driving-cell $(VIEWS_DRIVING_CELL) --driving-cell-lib $(call views_driver_libs,$*) \
	  --reference $(VIEWS_REFERENCE)/$(FLOW_DESIGN)_$*.lib --candidate $(VIEWS_CANDIDATE)/$(FLOW_DESIGN)_$*.lib \
	  --report $(VIEWS_REPORTS)/compare_$*.txt --details $(VIEWS_REPORTS)/compare_$*_arcs.txt \
	  --changes $(VIEWS_REPORTS)/port_changes_$*.tsv

# List the ports that moved at any corner
compare-views-ports:
	$(PYTHON) scripts/compare_liberty.py --port-list $(VIEWS_REPORTS)/port_timing_changes.rst --names $(VIEWS_NAMES) \
	  --moved-limit $(VIEWS_MOVED_LIMIT) --from-changes $(views_changes)

# Renew the integration notes' list of moved ports from the last comparison
port-timing-changes:
	$(PYTHON) scripts/compare_liberty.py --port-list $(VIEWS_PORT_LIST) --names $(VIEWS_NAMES) \
	  --moved-limit $(VIEWS_MOVED_LIMIT) --from-changes $(views_changes)
