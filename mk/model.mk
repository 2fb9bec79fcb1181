# Murphi models of the table ordering, the reference model and the cycle model
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_PYTHON ?= python3

# each design rule that a copy of a model turns off, to show its counterexample
MODEL_RULES_table_protocol := UPDATE_IN_PLACE REWRITE_UPDATED_WORD COMPARE_WHOLE_QUEUE WRITE_WITHOUT_OPEN_READ
MODEL_RULES_table_pipeline := UPDATE_IN_PLACE CANCEL_YOUNGER REWRITE_UPDATED_WORD COMPARE_WHOLE_QUEUE HOLD_KEY_WORDS \
  HOLD_TAKES_KEY_WRITES FORWARD_WRITTEN_WORD SKIP_CHECKS_COMPARE SKIP_CHECKS_LAST_CLAIM SKIP_CHECKS_EVERY_SLOT

# the hold hazard needs a fourth voxel behind a stalled claim
MODEL_EDITS_table_pipeline-HOLD_KEY_WORDS := -e 's/^  VOXELS: 3;/  VOXELS: 4;/' -e 's/^  IFB_DEPTH: 3;/  IFB_DEPTH: 4;/'

# vta-ecc: one key word at a time may have a bit error or be lost. The error
# runs carry no feature bit and ages of 0 and 1 only, with an age limit of 0,
# to stay within the time limit.
MODEL_ECC_EDITS := -e 's/^  ERRORS: 0;/  ERRORS: 1;/' -e 's/^  feature_t: 0..1;/  feature_t: 0..0;/' \
  -e 's/^  incoming_age_t: 0..2;/  incoming_age_t: 0..1;/' -e 's/^  AGE_LIMIT: 1;/  AGE_LIMIT: 0;/'
# two faulty words at once, in the pipeline model only and without the
# liveness check, which does not finish within the limit
MODEL_ECC_TWO_EDITS := $(MODEL_ECC_EDITS) -e 's/^  ERRORS: 1;/  ERRORS: 2;/' -e '/^liveness/,+1d'
MODEL_ECC_RULES_table_protocol := WRITE_BACK_BEFORE_REPEAT IGNORE_QUEUED_SYNDROME CLEAR_EVERY_WORD
MODEL_ECC_RULES_table_pipeline := WRITE_BACK_BEFORE_REPEAT IGNORE_QUEUED_SYNDROME REPEAT_IN_SECOND_WINDOW \
  REPEAT_KEEPS_WINDOW MAP_TAKES_WRITE_BACKS
MODEL_ECC_COPIES := $(foreach m,table_protocol table_pipeline,$(addprefix $(m)-,$(MODEL_ECC_RULES_$(m))))

.PHONY: model model-protocol model-pipeline model-rules model-ecc model-ecc-protocol model-ecc-pipeline \
  model-ecc-two model-ecc-rules cycle-model reference-check

model: model-protocol model-pipeline model-rules model-ecc model-ecc-rules

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

# a copy of a model with errors, checked for its count of errors
define model_errors
mkdir -p $(dir $@)
sed $(1) $< > $(basename $@).m
grep -q '^  ERRORS: $(2);' $(basename $@).m
rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $(basename $@).m
endef

$(MODEL_DIR)/ecc/%.c: model/%.m mk/model.mk
	$(call model_errors,$(MODEL_ECC_EDITS),1)

$(MODEL_DIR)/ecc_two/%.c: model/%.m mk/model.mk
	$(call model_errors,$(MODEL_ECC_TWO_EDITS),2)

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error, runs out of time or crashes fails the target
define model_run
set -o pipefail; /usr/bin/time -f 'elapsed %e s' timeout $(MODEL_TIME_LIMIT) $(1) 2>&1 \
  | grep -v 'states explored in\|liveness constraints proved' | tee $(2) | tail -12
grep -q 'No error found' $(2)
endef

model-protocol model-pipeline: model-%: $(MODEL_DIR)/table_%.verifier
	$(call model_run,$<,$(MODEL_DIR)/table_$*.log)

model-ecc: model-ecc-protocol model-ecc-pipeline model-ecc-two

model-ecc-protocol model-ecc-pipeline: model-ecc-%: $(MODEL_DIR)/ecc/table_%.verifier
	$(call model_run,$<,$(MODEL_DIR)/ecc/table_$*.log)

model-ecc-two: $(MODEL_DIR)/ecc_two/table_pipeline.verifier
	$(call model_run,$<,$(MODEL_DIR)/ecc_two/table_pipeline.log)

# every copy with one rule turned off must fail
model-rules: $(foreach m,table_protocol table_pipeline,$(foreach r,$(MODEL_RULES_$(m)),$(MODEL_DIR)/rules/$(m)-$(r).failed))

model-ecc-rules: $(addprefix $(MODEL_DIR)/rules/,$(addsuffix .failed,$(MODEL_ECC_COPIES)))

$(MODEL_DIR)/rules/%.failed: model/table_protocol.m model/table_pipeline.m
	mkdir -p $(MODEL_DIR)/rules
	model=$(firstword $(subst -, ,$*)); rule=$(word 2,$(subst -, ,$*)); \
	sed -e "s/^  $$rule: true;/  $$rule: false;/" -e "s/^  CHECK_VIEW: true;/  CHECK_VIEW: false;/" $(MODEL_EDITS_$*) \
	  $(if $(filter $*,$(MODEL_ECC_COPIES)),$(MODEL_ECC_EDITS)) model/$$model.m > $(MODEL_DIR)/rules/$*.m; \
	grep -q "^  $$rule: false;" $(MODEL_DIR)/rules/$*.m; \
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/rules/$*.c $(MODEL_DIR)/rules/$*.m; \
	$(CC) -O2 -mcx16 -o $(MODEL_DIR)/rules/$* $(MODEL_DIR)/rules/$*.c -lpthread; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/rules/$* > $(MODEL_DIR)/rules/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || grep -q 'No error found' $(MODEL_DIR)/rules/$*.log; then \
	  echo "$*: no counterexample (status $$status)"; exit 1; fi; \
	grep -m1 'failed\|violated\|[Dd]eadlock' $(MODEL_DIR)/rules/$*.log | tee $@; \
	test -s $@

cycle-model:
	mkdir -p $(MODEL_DIR)
	set -o pipefail; $(MODEL_PYTHON) model/cycle.py | tee $(MODEL_DIR)/cycle.log

reference-check:
	$(MODEL_PYTHON) model/test_reference.py
