# Hand-off views of both revisions

# Abstract, a timing model a corner, each written in a session with that corner alone,
# netlist, GDS, parasitics, and the constraints of each mode
include tools/views.mk
VIEW_CORNERS := SS TT FF
VIEW_THREADS := 4
corner_libs = $(call cell_libs,$(FLOW_LATE_VTS),$(1)) $(FLOW_MACRO_LIBS)
# the constraints that the views of FLOW_BUILD copy, as files that read no others
VIEW_SDC_FILES ?= $(FLOW_SDC)
VIEW_INPUTS := $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/open_layout.tcl $(FLOW_SCRIPTS)/steps.tcl tools/views.mk $(PNR_LATE_HOOKS)

# Views of one layout: $(1) target, $(2) build folder with final.odb, final.v and final.gds,
# $(3) its constraints as files that read no others.
# The sessions' SDC_FILE names the constraints without driving cells too, because B0's
# hooks read SDC_FILE again once the wires are extracted.
define view_rules
.PHONY: $(1)
$(1): $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(FLOW_DESIGN)_$(corner).lib) $(2)/views/$(FLOW_DESIGN)_shift.sdc \
  $(2)/final.v $(2)/final.gds
	cp $(2)/final.v $(2)/views/$(FLOW_DESIGN).v
	cp $(2)/final.gds $(2)/views/$(FLOW_DESIGN).gds
	@ls $(2)/views

$(2)/views/no_driver.sdc: $(3)
	@mkdir -p $(2)/views
	cat $(3) | grep -v "^ *set_driving_cell" > $$@

$(2)/views/$(FLOW_DESIGN)_%.lib: $(2)/final.odb $(2)/views/no_driver.sdc $(VIEW_INPUTS)
	$$(FLOW_ENV) SDC_FILE=$(CURDIR)/$(2)/views/no_driver.sdc FLOW_HOOKS=$(CURDIR)/$(PNR_LATE_HOOKS) NUM_CORES=$(VIEW_THREADS) STAGE_INPUT=$(CURDIR)/$(2)/final.odb \
	  VIEW_CORNER=$$* VIEW_MODE=func VIEW_LIBS="$$(call corner_libs,$$*)" VIEW_SDC=$(CURDIR)/$(2)/views/no_driver.sdc \
	  VIEW_DIR=$(CURDIR)/$(2)/views $(PNR_VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl > $(2)/views/views_$$*.log 2>&1 \
	  || { tail -20 $(2)/views/views_$$*.log; exit 1; }
	@grep "^views:" $(2)/views/views_$$*.log

$(2)/views/$(FLOW_DESIGN)_shift.sdc: $(2)/final.odb $(2)/views/no_driver.sdc $(VIEW_INPUTS)
	$$(FLOW_ENV) SDC_FILE=$(CURDIR)/$(2)/views/no_driver.sdc FLOW_HOOKS=$(CURDIR)/$(PNR_LATE_HOOKS) NUM_CORES=$(VIEW_THREADS) STAGE_INPUT=$(CURDIR)/$(2)/final.odb \
	  VIEW_CORNER=SS VIEW_MODE=shift VIEW_LIBS="$$(call corner_libs,SS)" VIEW_SDC=$(CURDIR)/$(2)/views/no_driver.sdc \
	  VIEW_DIR=$(CURDIR)/$(2)/views $(PNR_VIEW_RUN) $(FLOW_SCRIPTS)/views.tcl > $(2)/views/views_shift.log 2>&1 \
	  || { tail -20 $(2)/views/views_shift.log; exit 1; }
	@grep "^views:" $(2)/views/views_shift.log
endef

$(eval $(call view_rules,views,$(FLOW_BUILD),$(VIEW_SDC_FILES)))
$(eval $(call view_rules,a1-views,$(A1_FLOW_BUILD),$(FLOW_SDC)))
