# Testbench checks and proofs

include tools/checks.mk

# The sign-off bench may not reach inside the design, so the assertions bound into its
# units (tb/cbu_*_checks.sv) run in a bench of their own, built from the same files.
# LANE_TREE=build/a1/src runs them on the patched A1 copy.
LANE_TREE ?= .
LANE_BUILD ?= $(BUILD)/lane_checks
LANE_OUT = $(abspath $(LANE_BUILD))
LANE_ROOT = $(abspath $(LANE_TREE))
LANE_FILES = $(shell cd $(LANE_TREE) && $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
LANE_CHECKS = $(shell cd $(LANE_TREE) && ls tb/cbu_*_checks.sv 2> /dev/null)
LANE_TESTS := race sweep regs

# With lane 1's hazard held low the lane assertion must fire, and with the overflow
# flag never set (A1 with change 2) the error log assertion must.
LANE_HAZARD := s/assign s4_hit = s4_match \& ~s4_hazard/assign s4_hit = s4_match \& ~(s4_hazard \& (BANK != 1))/
LANE_OVERFLOW := s/log_overflow <= 1'b1;/log_overflow <= 1'b0;/

# Fail a run unless it exits 0 with one BENCH PASS and no error line in its log $(1)
define lane_failed
{ [ $$status -ne 0 ] || grep -q -E "^ERROR|BENCH FAIL" $(1) || [ "$$(grep -c '^BENCH PASS' $(1))" != 1 ]; }
endef

.PHONY: lane-checks lane-checks-bench lane-checks-control

lane-checks: lane-checks-bench lane-checks-control
	@echo "lane-checks: passed in $(LANE_TREE)"

lane-checks-bench:
	@test -n "$(LANE_FILES)" || { echo "lane-checks: no design files in $(LANE_TREE)/design.json"; exit 1; }
	@test -n "$(filter tb/cbu_lane_checks.sv,$(LANE_CHECKS))" || { echo "lane-checks: $(LANE_TREE)/tb/cbu_lane_checks.sv is missing"; exit 1; }
	@rm -rf $(LANE_OUT)/bench && mkdir -p $(LANE_OUT)/bench
	@printf '$(LANE_ROOT)/%s\n' $(LANE_FILES) $(LANE_CHECKS) > $(LANE_OUT)/bench/files.f
	@echo "lane-checks: bench with $(LANE_CHECKS)"
	@for test in $(LANE_TESTS); do \
	  start=$$(date +%s); \
	  (cd $(LANE_TREE) && $(call SIM_RUN,$(LANE_OUT)/bench/files.f,dorsten_cbu_tb) +test=$$test) > $(LANE_OUT)/bench/$$test.log 2>&1; status=$$?; \
	  if $(call lane_failed,$(LANE_OUT)/bench/$$test.log); then \
	    grep -m5 -E "^ERROR|BENCH FAIL" $(LANE_OUT)/bench/$$test.log; \
	    echo "lane-checks: +test=$$test FAILED with exit $$status, see $(LANE_OUT)/bench/$$test.log"; exit 1; \
	  fi; \
	  echo "lane-checks: +test=$$test passed in $$(( $$(date +%s) - start )) s"; \
	done

# Simulate with one RTL file edited. $(1) names the control, $(2) is the file, $(3) the
# edit, $(4) the test and $(5) the assertion that must fire.
define lane_control
	@rm -rf $(LANE_OUT)/$(1) && mkdir -p $(LANE_OUT)/$(1)
	@sed -e "$(3)" $(LANE_TREE)/$(2) > $(LANE_OUT)/$(1)/$(notdir $(2))
	@if cmp -s $(LANE_TREE)/$(2) $(LANE_OUT)/$(1)/$(notdir $(2)); then \
	  echo "lane-checks: the $(1) edit found nothing to change in $(2)"; exit 1; \
	fi
	@printf '%s\n' $(patsubst $(LANE_ROOT)/$(2),$(LANE_OUT)/$(1)/$(notdir $(2)),$(addprefix $(LANE_ROOT)/,$(LANE_FILES) $(LANE_CHECKS))) \
	  > $(LANE_OUT)/$(1)/files.f
	@echo "lane-checks: control $(1), which must fire $(5)"
	@(cd $(LANE_TREE) && $(call SIM_RUN,$(LANE_OUT)/$(1)/files.f,dorsten_cbu_tb) +test=$(4)) > $(LANE_OUT)/$(1)/$(4).log 2>&1; status=$$?; \
	  if ! $(call lane_failed,$(LANE_OUT)/$(1)/$(4).log); then \
	    echo "lane-checks: the $(1) control passed, see $(LANE_OUT)/$(1)/$(4).log"; exit 1; \
	  fi; \
	  grep -m1 -B1 "$(5)" $(LANE_OUT)/$(1)/$(4).log \
	    || { echo "lane-checks: the $(1) control failed without $(5), see $(LANE_OUT)/$(1)/$(4).log"; exit 1; }
endef

lane-checks-control:
	$(call lane_control,hazard,rtl/cbu_lane.sv,$(LANE_HAZARD),race,a_no_hit_on_swept_index)
	$(if $(filter tb/cbu_errlog_checks.sv,$(LANE_CHECKS)), \
	  $(call lane_control,overflow,rtl/cbu_errlog.sv,$(LANE_OVERFLOW),regs,a_drop_sets_flag), \
	  @echo "lane-checks: no error log checks in $(LANE_TREE), so no overflow control")

# The candidate mask already drops a source in its ready cycle, so the credit term's
# ~credit_taken is never seen. The proof holds it at 1 for one source at a time, and a
# real edit of the same check must then fail.
CREDIT_BUILD ?= $(BUILD)/credit_proof
CREDIT_SOURCES := 0 1 2 3 4 5 6 7
CREDIT_RTL := rtl/cbu_pkg.sv rtl/cbu_clock_gate.sv rtl/cbu_arbiter.sv rtl/cbu_ingress.sv
CREDIT_TERM := (count\[0\] \& ~credit_taken\[s\])
CREDIT_CONTROL := s/(count\[2\] | count\[1\]) | (count\[0\]/(count[2]) | (count[0]/

.PHONY: proof-credit $(CREDIT_SOURCES:%=proof-credit-%) proof-credit-control

proof-credit: $(CREDIT_SOURCES:%=proof-credit-%) proof-credit-control
	@echo "proof-credit: the ingress is equal with ~credit_taken held at 1 for each of the 8 sources"

# Edit the ingress in $(1) with the edit $(2), and write the references of the original
# and the edit and the edit's netlist
define credit_setup
	@rm -rf $(1) && mkdir -p $(1)/original $(1)/edited $(1)/net
	@sed -e "$(2)" rtl/cbu_ingress.sv > $(1)/edited/cbu_ingress.sv
	@if cmp -s rtl/cbu_ingress.sv $(1)/edited/cbu_ingress.sv; then \
	  echo "proof-credit: the edit found nothing to change in rtl/cbu_ingress.sv"; exit 1; \
	fi
	@$(call CHECK_REF,cbu_ingress,$(1)/original/ref.v,$(CREDIT_RTL)) > $(1)/original/ref.log 2>&1 \
	  || { tail -5 $(1)/original/ref.log; echo "proof-credit: no reference of the original"; exit 1; }
	@$(call CHECK_REF,cbu_ingress,$(1)/edited/ref.v,$(filter-out rtl/cbu_ingress.sv,$(CREDIT_RTL)) $(1)/edited/cbu_ingress.sv) \
	  > $(1)/edited/ref.log 2>&1 || { tail -5 $(1)/edited/ref.log; echo "proof-credit: no reference of the edit"; exit 1; }
	@$(call CHECK_SYNTH,cbu_ingress,$(1)/net/net.v,$(filter-out rtl/cbu_ingress.sv,$(CREDIT_RTL)) $(1)/edited/cbu_ingress.sv) \
	  > $(1)/net/synth.log 2>&1 || { tail -5 $(1)/net/synth.log; echo "proof-credit: no netlist of the edit"; exit 1; }
endef

# Prove the edit's netlist in $(1) against the reference in its folder $(2), and leave
# the exit code in $$status. $(3) names the edit in the verdict line. The run is made in
# the real folder, because the checker refuses a path through a symbolic link.
define credit_equiv
cd "$$(realpath $(1))" && printf '%s\n' "$${CREDIT_JOB//@golden@/$(2)}" > $(2).yaml && { $(CHECK_EQUIV_RUN) $(2).yaml > $(2).log 2>&1; status=$$?; grep -m1 "Verdict:" $(2).log | sed -e 's/^.*Verdict: /proof-credit: $(3) against the $(2) RTL: /' -e 's/: the .*//'; }
endef

# The netlist must equal the edited RTL, or the proof against the original says nothing.
$(CREDIT_SOURCES:%=proof-credit-%): proof-credit-%:
	@echo "proof-credit: source $*"
	$(call credit_setup,$(CREDIT_BUILD)/source_$*,s/$(CREDIT_TERM)/(count[0] \& (~credit_taken[s] | 1'(s == $*)))/)
	@status=1; $(call credit_equiv,$(CREDIT_BUILD)/source_$*,edited,source $*); \
	  [ "$$status" = 0 ] || { echo "proof-credit: source $*, the netlist is NOT proved equal to the edit (exit $$status)"; exit 1; }
	@status=1; $(call credit_equiv,$(CREDIT_BUILD)/source_$*,original,source $*); \
	  [ "$$status" = 0 ] || { echo "proof-credit: source $* NOT proved (exit $$status), see $(CREDIT_BUILD)/source_$*/original.log"; exit 1; }

# A real change in the same check must be found not equivalent, or the proofs above say nothing.
proof-credit-control:
	@echo "proof-credit: control edit, which must differ"
	$(call credit_setup,$(CREDIT_BUILD)/control,$(CREDIT_CONTROL))
	@status=1; $(call credit_equiv,$(CREDIT_BUILD)/control,edited,control); \
	  [ "$$status" = 0 ] || { echo "proof-credit: the control netlist is NOT proved equal to its edit (exit $$status)"; exit 1; }
	@status=0; $(call credit_equiv,$(CREDIT_BUILD)/control,original,control); \
	  [ "$$status" = 1 ] || { echo "proof-credit: the control edit gave exit $$status, not 1 (not equivalent)"; exit 1; }
