# Physical flow through placement

PYTHON ?= python3

FLOW_DESIGN ?= dorsten_cbu
FLOW_BUILD ?= build/$(FLOW_DESIGN)
# the RTL files in the order that design.json gives
FLOW_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC := constraints/dorsten_cbu.sdc
FLOW_SETTINGS := flow/floorplan.toml
# the layout scripts' folder
FLOW_SCRIPTS := flow
# pinned, whatever the caller's thread count, so that runs are alike
FLOW_THREADS := 4

# Kit
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := $(FLOW_PLATFORM)/lib/NLDM
# synthesis and placement map to RVT and LVT; from the clock tree on, repair may also
# take SLVT cells, which the specification allows up to 28% of the cells
FLOW_VTS := RVT LVT
FLOW_LATE_VTS := RVT LVT SLVT
FLOW_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
# Liberty of the cells of flavours $(1) at corner $(2); the macros' own views come apart
cell_libs = $(foreach vt,$(1),\
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz)
FLOW_MACRO_LIBS := $(foreach macro,$(FLOW_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)
FLOW_LIBS := $(call cell_libs,$(FLOW_VTS),SS) $(FLOW_MACRO_LIBS)
FLOW_LATE_LIBS := $(call cell_libs,$(FLOW_LATE_VTS),SS) $(FLOW_MACRO_LIBS)
FLOW_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
# every flavour's cell views from the floorplan on, so that late repair can swap them in
FLOW_SC_LEF := $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_MACRO_LEF := $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)

# Cells kept out: thin and slow variants, DFFHQx4 that has no scan twin, scan flops
# until the swap, negative-edge flops, latches and the larger clock gates
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Settings by stage
# floorplan
TAP_DISTANCE := 25
MIN_PIN_CHANNEL := 10
# global placement
PLACE_DENSITY := 0.60
PLACE_SEED := 1
# scan, from the floorplan settings
SCAN_SETTING = $(shell $(PYTHON) -c "import tomllib; value = tomllib.load(open('$(FLOW_SETTINGS)', 'rb'))['scan']['$(1)']; print(' '.join(value) if isinstance(value, list) else value)")
SCAN_CHAINS := $(call SCAN_SETTING,chains)
SCAN_CHAIN_CLOCKS := $(call SCAN_SETTING,chain_clocks)
# layers
# No signal wire on M1, so that a metal-only change never cuts or adds M1 wire
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLK_ROUTING_LAYER := M4
# cells that write_verilog leaves out of the placed netlist
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R

# Environment of every layout stage
FLOW_ENV = FLOW_DIR=$(CURDIR)/$(FLOW_SCRIPTS) PLATFORM_DIR=$(FLOW_PLATFORM) \
  TECH_LEF="$(FLOW_TECH_LEF)" SC_LEF="$(FLOW_SC_LEF)" ADDITIONAL_LEFS="$(FLOW_MACRO_LEF)" \
  LIB_FILES="$(FLOW_LIBS)" NUM_CORES=$(FLOW_THREADS) DESIGN_NAME=$(FLOW_DESIGN) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) DONT_USE_CELLS="$(FLOW_DONT_USE)" RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) PLACE_SITE=asap7sc7p5t \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R TAP_DISTANCE=$(TAP_DISTANCE) MIN_PIN_CHANNEL=$(MIN_PIN_CHANNEL) \
  PLAN_TCL=$(CURDIR)/$(FLOW_BUILD)/plan.tcl PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED) \
  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_CHAIN_CLOCKS="$(SCAN_CHAIN_CLOCKS)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
  FLOW_HOOKS=$(CURDIR)/$(PNR_HOOKS)

# Run one layout stage: $(1) script, $(2) input database or netlist variable, $(3) stage name
define flow_stage
	@echo "flow: $(3)"
	@rm -f $(FLOW_BUILD)/$(3).odb $(FLOW_BUILD)/$(3).def
	@$(FLOW_ENV) $(2) $(PNR_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_BUILD)/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(3).log; echo "flow: $(3) failed, see $(FLOW_BUILD)/$(3).log"; exit 1; }
	@grep -h "^stage \|worst slack\|^tns\|^Design area\|^scan: chain" $(FLOW_BUILD)/$(3).log || true
endef

STAMP = $(PYTHON) flow/stamp.py
FLOW_COMMON := flow/flow.mk $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/steps.tcl $(FLOW_SDC) tools/tools.mk $(PNR_HOOKS)
PLACED_DEF := $(FLOW_BUILD)/place.def

.PHONY: synth floorplan place ci-flow check-floorplan flow-report flow-picture FORCE
FORCE:

$(FLOW_BUILD):
	mkdir -p $@

# Synthesis
synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.inputs: FORCE | $(FLOW_BUILD)
	@$(STAMP) $@ $(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) flow/flow.mk tools/tools.mk \
	  --text "$(FLOW_RTL)" "$(FLOW_LIBS)" "$(FLOW_DONT_USE)" "$(SYNTH_VERSION)"

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	@echo "flow: synthesis"
	rm -rf $@ $(FLOW_BUILD)/synth_stages
	DESIGN_TOP=$(FLOW_DESIGN) SYNTH_DIR=$(CURDIR)/$(FLOW_BUILD) THREADS=$(FLOW_THREADS) \
	  SLOW_LIBS="$(FLOW_LIBS)" LEF_FILES="$(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_MACRO_LEF)" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_FILES="$(FLOW_RTL)" SDC_MODE=flow \
	  SDC_HELPER_DIR=/opt/signoff SDC_FILE=$(FLOW_SDC) \
	  $(SYNTH_RUN) > $(FLOW_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/synth.log; echo "flow: synthesis failed"; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(FLOW_BUILD)/synth.log

# Floorplan: outline, macros, taps, pins and power grid
floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.inputs: FORCE $(FLOW_BUILD)/synth.v
	@$(STAMP) $@ $(FLOW_BUILD)/synth.v $(FLOW_COMMON) $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/floorplan.py \
	  $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/pdn.tcl --text "$(FLOW_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(PYTHON) $(FLOW_SCRIPTS)/floorplan.py --settings $(FLOW_SETTINGS) --netlist $(FLOW_BUILD)/synth.v \
	  --top $(FLOW_DESIGN) --lef $(FLOW_SC_LEF) $(FLOW_MACRO_LEF) \
	  --tcl $(FLOW_BUILD)/plan.tcl --json $(FLOW_BUILD)/plan.json
	$(call flow_stage,floorplan,STAGE_NETLIST=$(CURDIR)/$(FLOW_BUILD)/synth.v,floorplan)

# Scan flops in place of plain ones
$(FLOW_BUILD)/scan.inputs: FORCE $(FLOW_BUILD)/floorplan.odb
	@$(STAMP) $@ $(FLOW_BUILD)/floorplan.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/scan.tcl \
	  --text "$(FLOW_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(call flow_stage,scan_swap,STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/floorplan.odb,scan)

# Global placement
$(FLOW_BUILD)/global.inputs: FORCE $(FLOW_BUILD)/scan.odb
	@$(STAMP) $@ $(FLOW_BUILD)/scan.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_place.tcl \
	  --text "$(FLOW_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/global.inputs
	$(call flow_stage,global_place,STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/scan.odb,global)

# Scan chains stitched by place
$(FLOW_BUILD)/stitch.inputs: FORCE $(FLOW_BUILD)/global.odb
	@$(STAMP) $@ $(FLOW_BUILD)/global.odb $(FLOW_COMMON) $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/scan_stitch.tcl \
	  $(FLOW_SCRIPTS)/scan.tcl --text "$(FLOW_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/stitch.inputs
	$(call flow_stage,scan_stitch,STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/global.odb,stitch)

# Repair and detailed placement
place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/place.inputs: FORCE $(FLOW_BUILD)/stitch.odb
	@$(STAMP) $@ $(FLOW_BUILD)/stitch.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/macros.tcl \
	  --text "$(FLOW_ENV)" "$(PNR_VERSION)"

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call flow_stage,place,STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/stitch.odb,place)

$(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v: $(FLOW_BUILD)/place.odb

# The flow that CI runs, through placement
ci-flow: place

# Equivalence of the placed netlist with the RTL, run in the real folder with its inputs one level down
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equivalence
.PHONY: equivalence
equivalence: $(FLOW_BUILD)/place.odb
	@echo "equivalence: placed netlist against the RTL"
	@test -n "$(realpath $(FLOW_BUILD))" || { echo "equivalence: no build folder"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(call SYNTH_REF,$(EQUIV_DIR)/ref/ref.v) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(FLOW_BUILD)/place.v $(EQUIV_DIR)/net/place.v
	cp -r $(realpath $(FLOW_BUILD))/synth_stages $(EQUIV_DIR)/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && { $(EQUIV_RUN) job.yaml > equivalence.log 2>&1; status=$$?; \
	  tail -5 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: failed with exit $$status"; exit 1; fi; }
	@echo "equivalence: passed"

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --def $(PLACED_DEF) \
	  --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_MACRO_LEF) --flow flow/flow.mk \
	  --limits signoff/$(FLOW_DESIGN).limits.toml

# Congestion and paths of the placed design
flow-report: $(FLOW_BUILD)/place.odb
	$(call flow_stage,report,STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/place.odb,report)

# Layout picture of the placed design
flow-picture: $(FLOW_BUILD)/place.odb
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(realpath $(FLOW_BUILD))/place.png \
	  TECH_LEF="$(FLOW_TECH_LEF)" SC_LEF="$(FLOW_SC_LEF)" ADDITIONAL_LEFS="$(FLOW_MACRO_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1
	@echo "flow: picture in $(FLOW_BUILD)/place.png"

# Clock tree, spare cells, routing, GDS and the layout's own checks
include flow/layout.mk
