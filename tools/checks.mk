# Tool commands of the testbench checks

# Reference of one unit for the proofs of edited RTL; $(1) is the top, $(2) the output
# and $(3) the sources
CHECK_REF = gatesyn ref --top $(1) $(foreach lib,$(FLOW_LIBS),--lib $(lib)) -o $(2) $(3)

# Netlist of one unit. It keeps to the rewrites that eqcheck can prove, and its inner
# stages beside it guide the proof.
CHECK_SYNTH = gatesyn --top $(1) $(foreach lib,$(FLOW_LIBS),--lib $(lib)) --threads 1 \
  --same-polarity --registers keep --provable --stages $(dir $(2))stages -o $(2) $(3)

# Equivalence of one netlist of the ingress with a reference, run in the folder above
# both, where @golden@ stands for the reference's folder. Only exit 0 is a proof, and
# only exit 1 says that the two differ.
CHECK_EQUIV_RUN := eqcheck --config
define CREDIT_JOB
input_paths:
  - ['@golden@/ref.v', '@golden@/ref.v.boxes']
  - ['net/net.v', '@golden@/ref.v.boxes']
verilog_design1_top: 'cbu_ingress'
verilog_design2_top: 'cbu_ingress'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(FLOW_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['net/stages']
threads: 2
budget_wall_s: 300
report_json: '@golden@.json'
endef
export CREDIT_JOB
