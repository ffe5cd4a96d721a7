# Physical flow from the placed design to GDS

include tools/late.mk

# Threads of the long stages, pinned
LATE_THREADS := 8

# Fast corner for hold, same cells and macros
FLOW_FAST_LIBS := $(call cell_libs,$(FLOW_LATE_VTS),FF) \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_BUILD)/kit/$(macro)_fast.lib)

# The macros have one typical view, which the fast corner reads under a name of its own
$(FLOW_BUILD)/kit/%_fast.lib: $(FLOW_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed -e '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# Settings by stage
# spare cells: share of the cell area at placement, which keeps 3% of the final one after
# the tree and repair have added their cells; group pitch along the strip (um); cells of one
# group, each with every timing arc at SS, TT and FF (the fast view of the RVT XNOR2 has arcs
# that its slow one lacks, so the LVT XNOR2 stands in)
SPARE_SHARE := 0.04
SPARE_PITCH := 32
SPARE_CELLS := SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
SPARE_TIE := TIELOx1_ASAP7_75t_R
# clock tree in LVT buffers; skew and slew in ps at the slow corner
CLOCK_TREE_CELLS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_ROOT_CELL := BUFx16f_ASAP7_75t_L
CLOCK_MACRO_CELL := BUFx4_ASAP7_75t_L
CLOCK_MAX_SKEW := 30
CLOCK_MAX_SLEW := 60
# repair margins in ps
SETUP_MARGIN := 10
HOLD_MARGIN := 8
# routing: capacity kept back on every layer, and the setup miss (ps) on global routes
# beyond which the detailed route does not start
ROUTE_ADJUSTMENT := 0.15
ROUTE_MAX_MISS := 60
# repair on extracted wires, margins in ps
ECO_SETUP_MARGIN := 2
ECO_HOLD_MARGIN := 5
# final
FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Environment of the stages from the spare cells on, with the slow views of every flavour
LATE_ENV = $(FLOW_ENV) LIB_FILES="$(FLOW_LATE_LIBS)" NUM_CORES=$(LATE_THREADS) FLOW_HOOKS=$(CURDIR)/$(PNR_LATE_HOOKS) FAST_LIB_FILES="$(FLOW_FAST_LIBS)" \
  SPARE_SHARE=$(SPARE_SHARE) SPARE_PITCH=$(SPARE_PITCH) SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIE=$(SPARE_TIE) \
  CLOCK_TREE_CELLS="$(CLOCK_TREE_CELLS)" CLOCK_ROOT_CELL=$(CLOCK_ROOT_CELL) CLOCK_MACRO_CELL=$(CLOCK_MACRO_CELL) \
  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW) SETUP_MARGIN=$(SETUP_MARGIN) \
  HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_MAX_MISS=$(ROUTE_MAX_MISS) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  FILL_CELLS="$(FILL_CELLS)"
# after the tree, with propagated clocks and port budgets from it
ROUTE_ENV = CLOCK_TREE_BUILT=1

# Run one late stage: $(1) script, $(2) input database, $(3) stage name, $(4) more settings
define late_stage
	@echo "flow: $(3)"
	@rm -f $(FLOW_BUILD)/$(3).odb $(FLOW_BUILD)/$(3).def
	@$(LATE_ENV) $(4) STAGE_INPUT=$(CURDIR)/$(2) $(PNR_LATE_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_BUILD)/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(3).log; echo "flow: $(3) failed, see $(FLOW_BUILD)/$(3).log"; exit 1; }
	@grep -h "^stage \|worst slack\|^tns\|^Design area\|^clock: \|^spares: " $(FLOW_BUILD)/$(3).log || true
endef

LATE_COMMON := $(FLOW_COMMON) tools/late.mk $(PNR_LATE_HOOKS)

.PHONY: spares cts route eco final gds picture check-clocks check-spares check-slvt check-utilization layout-checks

# Spare-cell groups, placed before the clock tree so that their flops join it
spares: $(FLOW_BUILD)/spares.odb

$(FLOW_BUILD)/spares.inputs: FORCE $(FLOW_BUILD)/place.odb $(filter $(FLOW_BUILD)/kit/%,$(FLOW_FAST_LIBS))
	@$(STAMP) $@ $(FLOW_BUILD)/place.odb $(LATE_COMMON) $(FLOW_SCRIPTS)/spares.tcl \
	  --text "$(LATE_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/spares.inputs
	$(call late_stage,spares,$(FLOW_BUILD)/place.odb,spares)

# Clock trees, then setup and hold repair. A later revision names a tree script of its
# own, the files that it reads and its settings.
CTS_SCRIPT ?= cts
CTS_SOURCES ?= $(FLOW_SCRIPTS)/macro_clocks.tcl $(FLOW_SCRIPTS)/scan.tcl
CTS_ENV ?=
cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.inputs: FORCE $(FLOW_BUILD)/spares.odb
	@$(STAMP) $@ $(FLOW_BUILD)/spares.odb $(LATE_COMMON) $(FLOW_SCRIPTS)/$(CTS_SCRIPT).tcl $(CTS_SOURCES) \
	  --text "$(LATE_ENV)$(CTS_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call late_stage,$(CTS_SCRIPT),$(FLOW_BUILD)/spares.odb,cts,$(CTS_ENV))

# Global route, repair on its wires, detailed route
route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/route.inputs: FORCE $(FLOW_BUILD)/cts.odb
	@$(STAMP) $@ $(FLOW_BUILD)/cts.odb $(LATE_COMMON) $(FLOW_SCRIPTS)/route.tcl \
	  --text "$(LATE_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call late_stage,route,$(FLOW_BUILD)/cts.odb,route,$(ROUTE_ENV))

# Setup and hold repair on extracted wires, a scripted change of the routed design
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.inputs: FORCE $(FLOW_BUILD)/route.odb
	@$(STAMP) $@ $(FLOW_BUILD)/route.odb $(LATE_COMMON) $(FLOW_SCRIPTS)/eco.tcl \
	  --text "$(LATE_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call late_stage,eco,$(FLOW_BUILD)/route.odb,eco,$(ROUTE_ENV))

# Fill, supplies, final database, DEF and netlist
$(FLOW_BUILD)/final.inputs: FORCE $(FLOW_BUILD)/eco.odb
	@$(STAMP) $@ $(FLOW_BUILD)/eco.odb $(LATE_COMMON) $(FLOW_SCRIPTS)/final.tcl \
	  --text "$(LATE_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call late_stage,final,$(FLOW_BUILD)/eco.odb,final,$(ROUTE_ENV))

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# Everything to GDS and the picture
final: gds picture

# GDS: cells from the kit's GDS, macros as empty cells, the grid up to M9
FLOW_CELL_GDS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LYT := $(FLOW_PLATFORM)/KLayout/asap7.lyt
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/gds.inputs: FORCE $(FLOW_BUILD)/final.def
	@$(STAMP) $@ $(FLOW_BUILD)/final.def flow/gds.py flow/layout.mk --text "$(FLOW_CELL_GDS)" "$(FLOW_LYT)"

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.inputs
	@echo "flow: gds"
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd tech_file=$(FLOW_LYT) \
	  -rd lef_files="$(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_MACRO_LEF)" -rd gds_files="$(FLOW_CELL_GDS)" \
	  -rd macro_lefs="$(FLOW_MACRO_LEF)" -rd out_file=$@ -rd top=$(FLOW_DESIGN) > $(FLOW_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_BUILD)/gds.log

# Picture of the final layout, about 1,600 pixels wide
picture: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.def $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(realpath $(FLOW_BUILD))/final.png PICTURE_RESOLUTION=0.257 \
	  TECH_LEF="$(FLOW_TECH_LEF)" SC_LEF="$(FLOW_SC_LEF)" ADDITIONAL_LEFS="$(FLOW_MACRO_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_BUILD)/final_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/final_picture.log; exit 1; }
	@echo "flow: picture in $@"

# The layout's own checks on the final database
FINAL_DEF := $(FLOW_BUILD)/final.def
CHECK_LEFS := $(FLOW_SC_LEF) $(FLOW_MACRO_LEF)

check-clocks: $(FINAL_DEF)
	$(PYTHON) scripts/check_clocks.py --def $(FINAL_DEF) --sdc $(FLOW_SDC) --tech-lef $(FLOW_TECH_LEF) \
	  --sc-lef $(FLOW_SC_LEF) --macro-lef $(FLOW_MACRO_LEF) --lib-dir $(FLOW_LIB_DIR) --vts $(FLOW_LATE_VTS) \
	  --macros $(FLOW_MACROS) --rcx $(FLOW_PLATFORM)/rcx_patterns.rules --threads $(FLOW_THREADS) \
	  --work $(FLOW_BUILD)/clocks --skew 40 --insertion 450

check-spares: $(FINAL_DEF)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --share 0.03 --reach 30 \
	  --halo $(shell $(PYTHON) -c "import tomllib; m = tomllib.load(open('$(FLOW_SETTINGS)', 'rb'))['macros']; print(m['halo_x'], m['halo_y'])")

check-slvt: $(FINAL_DEF)
	$(PYTHON) scripts/check_slvt.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --most 0.28

check-utilization: $(FLOW_BUILD)/floorplan.odb
	$(PYTHON) scripts/check_utilization.py --def $(FLOW_BUILD)/floorplan.def --lef $(CHECK_LEFS) \
	  --settings $(FLOW_SETTINGS) --tolerance 0.02 --ratio 4.0 5.5

layout-checks: check-utilization check-slvt check-spares check-clocks
