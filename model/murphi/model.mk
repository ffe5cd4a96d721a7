# Protocol models

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_RUNS := message_a0 message_a1 pipeline_read_a0 pipeline_read_a1 pipeline_write_a0 pipeline_write_a1

# constant edits that make each form and workload
MODEL_EDIT_a0 :=
MODEL_EDIT_a1 := -e 's/^  A1 : false;/  A1 : true;/'
MODEL_EDIT_read :=
MODEL_EDIT_write := -e 's/^  READS : 2;/  READS : 1;/' -e 's/^  WRITES : 1;/  WRITES : 2;/'

# the pipeline's clock is always enabled, so only a stutter shows a deadlock there
MODEL_DEADLOCK_message := stuck
MODEL_DEADLOCK_pipeline := stuttering

model_kind = $(firstword $(subst _, ,$(1)))
model_edits = $(foreach part,$(wordlist 2,3,$(subst _, ,$(1))),$(MODEL_EDIT_$(part)))

.PHONY: model model-tools $(MODEL_RUNS:%=model-%)
model: $(MODEL_RUNS:%=model-%)
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }

# one verifier at a time, each on MODEL_THREADS threads
model-message_a1: | model-message_a0
model-pipeline_read_a0: | model-message_a1
model-pipeline_read_a1: | model-pipeline_read_a0
model-pipeline_write_a0: | model-pipeline_read_a1
model-pipeline_write_a1: | model-pipeline_write_a0

.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).verifier)

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/cbu_message.m $(MODEL_DIR)/cbu_pipeline.m $(MODEL_DIR)/model.mk | model-tools
	@mkdir -p $(@D)
	sed -e '' $(call model_edits,$*) $(MODEL_DIR)/cbu_$(call model_kind,$*).m > $@
	@if [ -n "$(strip $(call model_edits,$*))" ] && cmp -s $@ $(MODEL_DIR)/cbu_$(call model_kind,$*).m; then \
	  echo "model: the constants of $* were not found"; rm -f $@; exit 1; \
	fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$(call model_kind,$*)) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_RUNS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); \
	if ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -E "cover|states," $(MODEL_BUILD)/$*.log; \
	  echo "model: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E -A3 "error trace for|^Status" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
