# Murphi models of the table ordering, the reference model and the cycle model
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_PYTHON ?= python3

# each design rule that a copy of a model turns off, to show its counterexample
MODEL_RULES_table_protocol := UPDATE_IN_PLACE REWRITE_UPDATED_WORD COMPARE_WHOLE_QUEUE WRITE_WITHOUT_OPEN_READ
MODEL_RULES_table_pipeline := UPDATE_IN_PLACE CANCEL_YOUNGER REWRITE_UPDATED_WORD COMPARE_WHOLE_QUEUE HOLD_KEY_WORDS \
  HOLD_TAKES_KEY_WRITES FORWARD_WRITTEN_WORD

# the hold hazard needs a fourth voxel behind a stalled claim
MODEL_EDITS_table_pipeline-HOLD_KEY_WORDS := -e 's/^  VOXELS: 3;/  VOXELS: 4;/' -e 's/^  IFB_DEPTH: 3;/  IFB_DEPTH: 4;/'

.PHONY: model model-protocol model-pipeline model-rules cycle-model reference-check

model: model-protocol model-pipeline model-rules

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error, runs out of time or crashes fails the target
model-protocol model-pipeline: model-%: $(MODEL_DIR)/table_%.verifier
	set -o pipefail; /usr/bin/time -f 'elapsed %e s' timeout $(MODEL_TIME_LIMIT) $< 2>&1 \
	  | grep -v 'states explored in\|liveness constraints proved' | tee $(MODEL_DIR)/table_$*.log | tail -12
	grep -q 'No error found' $(MODEL_DIR)/table_$*.log

# every copy with one rule turned off must fail
model-rules: $(foreach m,table_protocol table_pipeline,$(foreach r,$(MODEL_RULES_$(m)),$(MODEL_DIR)/rules/$(m)-$(r).failed))

$(MODEL_DIR)/rules/%.failed: model/table_protocol.m model/table_pipeline.m
	mkdir -p $(MODEL_DIR)/rules
	model=$(firstword $(subst -, ,$*)); rule=$(word 2,$(subst -, ,$*)); \
	sed -e "s/^  $$rule: true;/  $$rule: false;/" -e "s/^  CHECK_VIEW: true;/  CHECK_VIEW: false;/" $(MODEL_EDITS_$*) \
	  model/$$model.m > $(MODEL_DIR)/rules/$*.m; \
	grep -q "^  $$rule: false;" $(MODEL_DIR)/rules/$*.m; \
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/rules/$*.c $(MODEL_DIR)/rules/$*.m; \
	$(CC) -O2 -mcx16 -o $(MODEL_DIR)/rules/$* $(MODEL_DIR)/rules/$*.c -lpthread; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/rules/$* > $(MODEL_DIR)/rules/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || grep -q 'No error found' $(MODEL_DIR)/rules/$*.log; then \
	  echo "$*: no counterexample (status $$status)"; exit 1; fi; \
	grep -m1 'failed\|[Dd]eadlock' $(MODEL_DIR)/rules/$*.log | tee $@; \
	test -s $@

cycle-model:
	mkdir -p $(MODEL_DIR)
	set -o pipefail; $(MODEL_PYTHON) model/cycle.py | tee $(MODEL_DIR)/cycle.log

reference-check:
	$(MODEL_PYTHON) model/test_reference.py
