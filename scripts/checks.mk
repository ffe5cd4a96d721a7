# Scan shift and four-state reset simulations

PYTHON ?= python3
SIM_CHECKS_BUILD := build/simchecks
SCAN_NETLIST ?= build/dorsten_cbu/final.v
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the macro and clock-gate models that the testbench uses
SIM_OWN_MODELS = $(shell $(PYTHON) -c "import json; print(' '.join(path for path in json.load(open('design.json'))['bench']['files'] if path.startswith('tb/models/')))")
# SIM_RUN, the simulator's command line, stands in the tool layer; {files} and {top} are filled in by the scripts
SIM_CHECK_COMMAND = $(call SIM_RUN,{files},{top})

.PHONY: scan-shift reset-xcheck

# Shift patterns through every scan chain of a gate netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --settings flow/floorplan.toml \
	  --cells $(SIM_CELL_MODELS) --models $(SIM_OWN_MODELS) \
	  --build $(SIM_CHECKS_BUILD)/scan_shift_$(basename $(notdir $(SCAN_NETLIST))) \
	  --simulator '$(SIM_CHECK_COMMAND)'

# Four-state simulation of both resets from an unknown start, on the RTL
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --design design.json --bench tb/reset_xcheck_tb.sv \
	  --build $(SIM_CHECKS_BUILD)/reset_xcheck --simulator '$(SIM_CHECK_COMMAND)'
