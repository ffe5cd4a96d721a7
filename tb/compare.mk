# Port comparison of A1's and C0's RTL in the hit windows

include tools/compare.mk

# The trees default to those that c0-source writes, and c0-source runs first only then
COMPARE_A1_TREE ?= $(C0_BUILD)/a1/src
COMPARE_C0_TREE ?= $(C0_SOURCE)
COMPARE_BUILD ?= $(BUILD)/c0_compare
COMPARE_SOURCE = $(if $(filter $(C0_SOURCE),$(COMPARE_C0_TREE)),c0-source)
COMPARE_ARGS = --reference $(COMPARE_A1_TREE) --trace-module tb/cbu_port_trace.sv \
  --period-ns $(C0_PERIOD_NS) --simulator '$(COMPARE_SIM_RUN)'

# The control adds a register stage to every output of the check lanes, a hit stage that
# C0 must not add. The comparison of that copy must fail on the ports.
COMPARE_CONTROL_FILE := rtl/cbu_lane.sv
COMPARE_CONTROL_EDIT := \
  -e 's/^  assign e_\(valid\|src\|gen\|req\|burst\|denial\)\([ .]\)/  assign early_\1\2/' \
  -e '/^  logic s6_valid;$$/a\  logic early_valid;\n  logic [2:0] early_src;\n  logic early_gen;\n  memreq_t early_req;\n  burst_t early_burst;\n  denial_t early_denial;' \
  -e '/^endmodule/i\  always_ff @(posedge clk) begin\n    e_valid <= early_valid \& ~rst;\n    e_src <= early_src;\n    e_gen <= early_gen;\n    e_req <= early_req;\n    e_burst <= early_burst;\n    e_denial <= early_denial;\n  end\n'

.PHONY: c0-compare c0-compare-control

c0-compare: $(COMPARE_SOURCE)
	$(PYTHON) scripts/port_compare.py $(COMPARE_ARGS) --candidate $(COMPARE_C0_TREE) --build $(COMPARE_BUILD)

c0-compare-control: $(COMPARE_SOURCE)
	@rm -rf $(COMPARE_BUILD)/control && mkdir -p $(COMPARE_BUILD)/control
	cp -r $(COMPARE_C0_TREE) $(COMPARE_BUILD)/control/src
	sed -i $(COMPARE_CONTROL_EDIT) $(COMPARE_BUILD)/control/src/$(COMPARE_CONTROL_FILE)
	@if cmp -s $(COMPARE_C0_TREE)/$(COMPARE_CONTROL_FILE) $(COMPARE_BUILD)/control/src/$(COMPARE_CONTROL_FILE); then \
	  echo "c0-compare: the control edit found nothing to change in $(COMPARE_CONTROL_FILE)"; exit 1; \
	fi
	@$(PYTHON) scripts/port_compare.py $(COMPARE_ARGS) --candidate $(COMPARE_BUILD)/control/src \
	  --labels A1,control --build $(COMPARE_BUILD)/control > $(COMPARE_BUILD)/control/compare.log 2>&1; status=$$?; \
	  grep "ports differ\|FAIL" $(COMPARE_BUILD)/control/compare.log | head -20; \
	  if [ $$status -eq 0 ]; then echo "c0-compare: the control passed, see $(COMPARE_BUILD)/control/compare.log"; exit 1; fi; \
	  grep -q "FAIL: .*: ports differ" $(COMPARE_BUILD)/control/compare.log \
	    || { echo "c0-compare: the control failed without a port difference, see $(COMPARE_BUILD)/control/compare.log"; exit 1; }; \
	  echo "c0-compare: the control failed on the ports, as it must"
