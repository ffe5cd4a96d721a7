# Revision B0: A1's function laid out afresh, with its own clock tree

# Changes built in; B0_CHANGES=change2 builds B0 without change 1 in a folder of its own
B0_CHANGES ?= change1 change2
B0_BUILD ?= build/b0$(if $(filter change1,$(B0_CHANGES)),,_$(subst $(space),_,$(strip $(B0_CHANGES))))
B0_DESIGN = $(B0_BUILD)/design.json
B0_RTL_LIST = $(PYTHON) -c "import json; print(' '.join(json.load(open('$(B0_DESIGN)'))['files']))"

# Settings of B0's tree stage
# skew bound of the tree builder (ps): at A0's 30 ps it keeps 57 ps back for routing and
# adds about 660 buffers (112 um2) to a tree whose routed skew still came out over 50 ps
B0_CLOCK_MAX_SKEW := 40
# slew that the tree builder aims at on the registers' clock pins at SS (ps): A0's. With
# the keep-out below, 45 met the clock-pin slew limit but spread clk_core's registers over
# 65 ps (runs/b0_drop_and_slew.rst)
B0_CLOCK_MAX_SLEW := 60
# gated branches moved against the mean arrival at SS, each pattern naming clock gates
# with its target in ps: the ingress hold branches ahead of it, by 7 ps more than they
# are meant to keep once routed, as the stage's estimate gave on the trial layouts; the
# fill master's address branch after it, as A0 had it (+6 ps routed), because the
# tag-change addresses reach its gate's enable and its registers in 12 to 15 levels of
# logic
B0_BRANCH_TARGETS := u_ingress.g_hold*.u_hold_gate.u_icg -14 u_missq.u_fill.u_address_gate.u_icg 15
B0_PAD_CELLS := BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
B0_BRANCH_BAND := 3
# a level that brings a branch further than this before its target is undone (ps)
B0_BRANCH_REACH := 20
# A0's mean arrivals by the project's clock check, which B0's are held to
B0_CLOCK_MEANS := flow/a0_clock_means.txt
# mean arrival of each clock at SS to keep (ps): A0's, as the layout flow times it on
# extracted wires, restored at the tree on estimates and again on global and detailed routes
B0_FLOW_CLOCK_MEANS := flow/a0_flow_clock_means.txt
B0_MEAN_TARGETS = $(shell awk '!/^\#/ { print $$1, $$2 }' $(B0_FLOW_CLOCK_MEANS))
# band of clk_core's arrival at SS against its mean (ps, late, as the flow times it): the
# ingress hold registers keep to its early end, the registers that launch outputs to its
# late part, every other register may lie anywhere in it
B0_CLOCK_BAND := -18 15 u_ingress.g_hold* -8 -2
# slew at SS (ps) up to which the band may slow a clock cell: the sign-off allows 60 ps at
# TT, and these trees' slews at SS run about 1.45 times those at TT
B0_BAND_SLEW := 80
# From the tree on, hold repair may use the kit's hold delay cells (HB1xp67 to HB4xp67),
# which A0's list bars with the other thin cells: one of them at FF delays as much as two
# or three buffers of the same area. The thin cells' names begin with A, HA, I, M, N, O and X.
B0_LATE_DONT_USE := $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) \
  $(foreach prefix,A HA I M N O X,$(prefix)*xp*_ASAP7*)
# hold delay cells for the port buffers of inputs that feed registers alone and of outputs
# that a register drives alone, by delay
B0_INPUT_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# hold slack (ps) that the input port buffers aim at beyond the margin: the most by which
# placement estimates read the 20 worst input hold paths better than the sign-off does
B0_INPUT_HOLD_EXTRA := 15
# setup slack (ps) under which an input's port buffer takes its SLVT twin
B0_INPUT_SETUP_AIM := 40
B0_CTS_ENV = B0_BRANCH_TARGETS="$(B0_BRANCH_TARGETS)" B0_BRANCH_BAND=$(B0_BRANCH_BAND) B0_BRANCH_REACH=$(B0_BRANCH_REACH) B0_PAD_CELLS="$(B0_PAD_CELLS)" \
  B0_INPUT_DELAY_CELLS="$(B0_INPUT_DELAY_CELLS)" B0_INPUT_HOLD_EXTRA=$(B0_INPUT_HOLD_EXTRA) \
  B0_INPUT_SETUP_AIM=$(B0_INPUT_SETUP_AIM) B0_SCAN_BUCKET=$(B0_SCAN_BUCKET) DONT_USE_CELLS="$(B0_LATE_DONT_USE)" $(B0_SDC_ENV)
# From the tree on, the port budgets count from each corner's own mean clock arrival
B0_FLOW_SDC := constraints/dorsten_cbu_b0_flow.sdc
B0_SDC_ENV = SDC_FILE=$(CURDIR)/$(B0_FLOW_SDC) B0_MEAN_TARGETS="$(B0_MEAN_TARGETS)" B0_CLOCK_BAND="$(B0_CLOCK_BAND)" B0_BAND_SLEW=$(B0_BAND_SLEW)
# scan order: runs of one leaf in falling clock arrival, in steps of this many ps at SS, or
# 0 for the leaf order alone
B0_SCAN_BUCKET := 0
# spare cells: 3.4% of the cell area at placement keeps 3% of B0's smaller final area
B0_SPARE_SHARE := 0.034
# placement keep-out (x1 y1 x2 y2, um) laid at the tree stage, or none. Over the closed
# end of the channel between the tag-bit cache's way 3 tag macro and bank 0's data macro,
# 110.366 26.4 118.746 43.392 (from the macros' halos and way 3's line macro down to where
# the channel's M5 straps stop being fed from M8), it brought the static drop under the
# limit, but the re-placed tree missed the clock-pin slew (runs/b0_drop_and_slew.rst)
B0_KEEPOUT :=
# on extracted wires, a register clock pin whose slew at SS exceeds this (ps) gets a buffer
# of its own at the pin, or 0 for none. The sign-off allows 60 ps at TT, and the slowest
# clock pins of B0's routed trees read at TT up to 0.85 times their slew at SS; 65 was
# tried (runs/b0_drop_and_slew.rst)
B0_CLOCK_PIN_SLEW := 0
B0_CLOCK_PIN_CELL := BUFx4_ASAP7_75t_L
# box (x1 y1 x2 y2, um) in which each supply's M5 straps get one more feed from M8 on the
# routed design, or none: the closed end of the channel between the tag-bit cache's way 3
# tag macro and bank 0's data macro, whose straps were fed only up to 28.0 um (VDD) and
# 25.4 um (VSS) of their 43 um, so that the cells there drew the static drop over the limit
# (runs/b0_drop_and_slew.rst)
B0_FEED_BOX := 110.366 26.4 118.746 43.392
# on extracted wires, a register whose clock pin's slew at SS exceeds its driver's by more
# than this (ps) moves to the middle of its leaf's other clock pins, or 0 for none. Without
# it one pin's wire, taken round way 3's tag macro, added 44 ps, and the next one's 15 ps
B0_CLOCK_PIN_MOVE := 30
# largest span of the registers under one leaf of the tree (um), or 0 for the tree
# builder's own clusters. The leaves' registers span a median of 40 um (half perimeter
# of their box) and up to 118 um; with the keep-out, bounds of 45 and 60 um spread the
# tracker's gated branches over 52 to 86 ps (runs/b0_drop_and_slew.rst)
B0_CLOCK_SPAN := 0

# Settings of B0's routed stages
B0_ROUTE_ENV = CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(B0_LATE_DONT_USE)" $(B0_SDC_ENV) B0_CLOCK_PIN_SLEW=$(B0_CLOCK_PIN_SLEW) \
  B0_CLOCK_PIN_CELL=$(B0_CLOCK_PIN_CELL) B0_FEED_BOX="$(B0_FEED_BOX)" B0_CLOCK_PIN_MOVE=$(B0_CLOCK_PIN_MOVE)

# The A0 flow's stages in B0's folder, on the A1 RTL, with B0's tree stage
B0_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(B0_BUILD) FLOW_RTL="$$($(B0_RTL_LIST))" FLOW_SDC=$(A1_SDC) \
  CTS_SCRIPT=b0_tree CTS_SOURCES="$(FLOW_SCRIPTS)/b0_cts.tcl $(FLOW_SCRIPTS)/b0_clocks.tcl $(FLOW_SCRIPTS)/b0_ports.tcl $(FLOW_SCRIPTS)/scan.tcl \
    $(FLOW_SCRIPTS)/b0_band.tcl $(FLOW_SCRIPTS)/b0_scan.tcl $(FLOW_SCRIPTS)/b0_routed.tcl $(B0_FLOW_SDC) $(A1_SDC_INPUTS) $(B0_FLOW_CLOCK_MEANS)" PNR_LATE_HOOKS=tools/pnr_b0_own_hooks.tcl \
  CTS_ENV='$(B0_CTS_ENV) B0_KEEPOUT="$(B0_KEEPOUT)" B0_CLOCK_SPAN=$(B0_CLOCK_SPAN)' \
  ROUTE_ENV='$(B0_ROUTE_ENV)' \
  SPARE_SHARE=$(B0_SPARE_SHARE) CLOCK_MAX_SKEW=$(B0_CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$(B0_CLOCK_MAX_SLEW) VIEW_SDC_FILES="$(filter-out $(A1_SDC),$(A1_SDC_INPUTS))"

# The routed stages' own stamps hold neither the settings that they are given beyond the
# flow's nor the scripts that only the hooks read, so these redo them when either changes
B0_ROUTED_SOURCES := $(addprefix $(FLOW_SCRIPTS)/,b0_routed.tcl b0_clocks.tcl b0_band.tcl b0_clock_pins.tcl b0_channel.tcl) \
  tools/pnr_b0_hooks.tcl tools/pnr_b0_own_hooks.tcl $(B0_FLOW_SDC) $(A1_SDC_INPUTS)
$(B0_BUILD)/routed.inputs: FORCE
	@mkdir -p $(B0_BUILD)
	@$(STAMP) $@ $(B0_ROUTED_SOURCES) --text "$(B0_ROUTE_ENV)"

$(B0_BUILD)/route.odb $(B0_BUILD)/eco.odb $(B0_BUILD)/final.odb: $(B0_BUILD)/routed.inputs

.PHONY: b0 b0-picture b0-source b0-place b0-equivalence b0-early b0-ci b0-final-equivalence b0-checks \
  a0-clock-means a0-flow-clock-means b0-scan-shift b0-reset-xcheck b0-lane-checks b0-bench b0-reports b0-port-gap b0-views signoff-b0

# Patched A1 sources and their bench in B0's folder
b0-source:
	@$(MAKE) --no-print-directory a1-source A1_BUILD=$(B0_BUILD) A1_CHANGES="$(B0_CHANGES)"

# Layout to GDS and its picture
b0: b0-source
	@$(B0_MAKE) final

# The picture of B0's final layout in the documents
b0-picture: b0
	cp $(B0_BUILD)/final.png doc/images/dorsten_cbu_b0.png

# Through placement, as CI runs it
b0-place: b0-source
	@$(B0_MAKE) place

# Placed netlist against the A1 RTL
b0-equivalence: b0-place
	@$(B0_MAKE) equivalence

# Early sign-off run on the placed layout
b0-early: b0-place
	signoff run signoff/dorsten_cbu_b0.toml --early $(B0_BUILD)/place.def -D b0=$(B0_BUILD) \
	  --out $(BUILD)/signoff/b0_early

b0-ci: b0-equivalence b0-early
	@$(B0_MAKE) check-floorplan

# Final netlist against the A1 RTL
b0-final-equivalence: b0
	@$(MAKE) --no-print-directory a1-equivalence A1_BUILD=$(B0_BUILD) A1_CHANGES="$(B0_CHANGES)" \
	  A1_NETLIST=$(B0_BUILD)/final.v

# Layout checks, with the mean clock arrival of each corner held to A0's
CLOCK_CHECK = $(PYTHON) scripts/check_clocks.py --sdc $(FLOW_SDC) --tech-lef $(FLOW_TECH_LEF) \
  --sc-lef $(FLOW_SC_LEF) --macro-lef $(FLOW_MACRO_LEF) --lib-dir $(FLOW_LIB_DIR) --vts $(FLOW_LATE_VTS) \
  --macros $(FLOW_MACROS) --rcx $(FLOW_PLATFORM)/rcx_patterns.rules --threads $(FLOW_THREADS)

b0-checks: b0
	@$(B0_MAKE) check-utilization check-slvt check-spares FINAL_DEF=$(B0_BUILD)/final.def
	$(CLOCK_CHECK) --def $(B0_BUILD)/final.def --work $(B0_BUILD)/clocks --skew 40 --insertion 450 \
	  --mean-reference $(B0_CLOCK_MEANS) --mean-tolerance 10

# A0's mean arrivals as the layout flow times them, the targets of B0's tree
a0-flow-clock-means: final
	$(LATE_ENV) CLOCK_TREE_BUILT=1 STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/final.odb \
	  CLOCK_MEANS_FILE=$(CURDIR)/$(B0_FLOW_CLOCK_MEANS) $(PNR_LATE_RUN) $(FLOW_SCRIPTS)/clock_means.tcl \
	  > $(FLOW_BUILD)/clock_means.log 2>&1 || { tail -20 $(FLOW_BUILD)/clock_means.log; exit 1; }
	@grep "^clock:" $(FLOW_BUILD)/clock_means.log

# A0's mean arrivals, the reference of B0's clock check; skew and insertion are judged
# by A0's own check, so they are not limited here
a0-clock-means: final
	$(CLOCK_CHECK) --def $(FLOW_BUILD)/final.def --work $(FLOW_BUILD)/clocks_means --skew 1000 --insertion 1000 \
	  --write-means $(B0_CLOCK_MEANS)

# Scan shift through every chain of the final netlist
b0-scan-shift: b0
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B0_BUILD)/final.v SIM_CHECKS_BUILD=$(B0_BUILD)/simchecks

# Four-state reset check and the bound assertions on the A1 RTL
# (run inside the patched copy, whose design description names its models as the script expects)
b0-reset-xcheck: b0-source
	cd $(B0_BUILD)/src && $(PYTHON) $(ROOT)/scripts/reset_xcheck.py --design design.json --bench tb/reset_xcheck_tb.sv \
	  --build $(abspath $(B0_BUILD))/simchecks/reset_xcheck --simulator '$(SIM_CHECK_COMMAND)'

b0-lane-checks: b0-source
	@$(MAKE) --no-print-directory lane-checks LANE_TREE=$(B0_BUILD)/src LANE_BUILD=$(B0_BUILD)/lane_checks

# The sign-off command's lock, design and bench checks on B0's sources
b0-bench: b0-source
	signoff run signoff/dorsten_cbu_b0.toml --only lock,design,bench -D b0=$(B0_BUILD) \
	  -j $(THREADS) --out $(BUILD)/signoff/$(notdir $(B0_BUILD))_bench

# Hold cells by class and the worst paths of the final layout, timed as B0's flow times them
b0-reports: b0
	@$(B0_MAKE) hold-buffers worst-paths HOLD_ENV='$(B0_SDC_ENV)'

# The flow's and the sign-off's slacks on the worst port paths of the final layout
b0-port-gap: b0
	@$(B0_MAKE) port-gap PORT_GAP_LAYOUT=$(B0_BUILD)/final.odb PORT_GAP_SIGNOFF=$(BUILD)/signoff/dorsten_cbu_b0 \
	  PORT_GAP_SDC=$(B0_FLOW_SDC) PORT_GAP_HOOKS=tools/pnr_b0_hooks.tcl PORT_GAP_DIR=$(B0_BUILD)/port_gap

# Hand-off views, with the abstract's pins held to A0's and the timing models compared
# with A0's at every port
b0-views: b0
	@$(B0_MAKE) views
	@$(MAKE) --no-print-directory compare-views VIEWS_CANDIDATE=$(B0_BUILD)/views

# The whole sign-off of B0: the sign-off command and the project's own checks
signoff-b0: b0 b0-final-equivalence
	signoff run signoff/dorsten_cbu_b0.toml -j $(THREADS) -D b0=$(B0_BUILD) $(SIGNOFF_ARGS)
	@status=0; \
	$(MAKE) --no-print-directory b0-scan-shift || status=1; \
	$(MAKE) --no-print-directory b0-reset-xcheck || status=1; \
	$(MAKE) --no-print-directory b0-lane-checks || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	exit $$status
