# Hand-off views of one revision against another

PYTHON ?= python3
VIEWS_REFERENCE ?= build/dorsten_cbu/views
VIEWS_CANDIDATE ?= build/b0/views
VIEWS_COMPARE_TOP ?= 10
VIEWS_COMPARE_CORNERS := SS TT FF
VIEWS_COMPARE_LIBERTY := $(addprefix compare-views-,$(VIEWS_COMPARE_CORNERS))

.PHONY: compare-views compare-views-lef $(VIEWS_COMPARE_LIBERTY)

compare-views: compare-views-lef $(VIEWS_COMPARE_LIBERTY)

# Compare the abstract's outline and pins exactly
compare-views-lef:
	$(PYTHON) scripts/compare_lef_pins.py --reference $(VIEWS_REFERENCE)/$(FLOW_DESIGN).lef \
	  --candidate $(VIEWS_CANDIDATE)/$(FLOW_DESIGN).lef --report $(VIEWS_CANDIDATE)/compare_lef.txt

# Compare the timing model of each corner; VIEWS_MAX_DIFF (ps) turns the report into a check
$(VIEWS_COMPARE_LIBERTY): compare-views-%:
	$(PYTHON) scripts/compare_liberty.py --corner $* --top $(VIEWS_COMPARE_TOP) $(if $(VIEWS_MAX_DIFF),--max-diff $(VIEWS_MAX_DIFF)) \
	  --reference $(VIEWS_REFERENCE)/$(FLOW_DESIGN)_$*.lib --candidate $(VIEWS_CANDIDATE)/$(FLOW_DESIGN)_$*.lib \
	  --report $(VIEWS_CANDIDATE)/compare_$*.txt --details $(VIEWS_CANDIDATE)/compare_$*_arcs.txt
