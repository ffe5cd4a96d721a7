# Tool commands and options

# Versions join every stage's input stamp, so a new tool redoes the stage
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>&1 | tail -1)

# Synthesis: the script reads its inputs from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN := gatesyn $(SYNTH_SCRIPT)

# Reference for the equivalence check, the RTL as written; $(1) is the reference file
SYNTH_REF = gatesyn ref --top $(FLOW_DESIGN) $(foreach lib,$(FLOW_LIBS),--lib $(lib)) \
  --threads $(FLOW_THREADS) --findings $(1).findings -o $(1) $(FLOW_RTL)

# Layout: --no-guess ends a stage with an error at a constraint that matches
# nothing and at every gap that check_setup reports
PNR_RUN := laypnr --no-guess -exit
PNR_HOOKS := tools/pnr_hooks.tcl

# Equivalence of the placed netlist with the RTL
# With two clocks the guard against pulses on clocks and resets cannot hold, so control_rule
# is off and glitches and crossings are left to the sign-off crossing check. Scan is held
# off, and the gated scan outputs must then be low, as the RTL ties them.
EQUIV_RUN := eqcheck --config
define EQUIV_JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/place.v', 'ref/ref.v.boxes']
verilog_design1_top: '$(FLOW_DESIGN)'
verilog_design2_top: '$(FLOW_DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(FLOW_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: $(FLOW_THREADS)
budget_wall_s: 1800
report_json: 'report.json'
endef
export EQUIV_JOB

space := $(subst ,, )
comma := ,


# Simulation of the project's own checks; $(1) is a file list, $(2) the bench's top
SIM_RUN = poppy sim --threads 4 -nospecify -f $(1) --top $(2)
