# The derivative vta-ecc's own checks of its code, and its faults, each a
# change of its RTL patch that the bench must catch.
ECC_CODE_DIR = $(ECC_DIR)/code
ECC_CODE_RTL = $(ECC_DIR)/src/rtl/vta_key_encode.sv $(ECC_DIR)/src/rtl/vta_key_decode.sv

.PHONY: ecc-code-check ecc-code-check-test

# every single and double error of the copies' encoder and decoder: $(call ecc_code_check,DIR,DECODER)
ecc_code_check = rm -rf $(1) && mkdir -p $(1) && \
  verilator --binary --top-module vta_key_code_check -Wno-fatal -Mdir $(1)/obj -o check \
    ecc/key_code_check.sv $(ECC_DIR)/src/rtl/vta_key_encode.sv $(2) > $(1)/build.log 2>&1 \
    || { tail -n 20 $(1)/build.log; exit 1; }; \
  $(1)/obj/check > $(1)/check.log 2>&1; status=$$?; grep -E '^(FIGURE|ERROR|CODE)' $(1)/check.log; \
  [ $$status -eq 0 ] && [ "$$(grep '^CODE CHECK' $(1)/check.log)" = "CODE CHECK PASS" ]

ecc-code-check: ecc-sources ecc/key_code_check.sv
	@$(call ecc_code_check,$(ECC_CODE_DIR),$(ECC_DIR)/src/rtl/vta_key_decode.sv)

# one data bit's column changed in a copy of the decoder must fail
ecc-code-check-test: ecc-sources ecc/key_code_check.sv tests/cases/ecc_code_fault.sed
	rm -rf $(ECC_CODE_DIR)_fault
	mkdir -p $(ECC_CODE_DIR)_fault
	sed -f tests/cases/ecc_code_fault.sed $(ECC_DIR)/src/rtl/vta_key_decode.sv > $(ECC_CODE_DIR)_fault/vta_key_decode.sv
	! cmp -s $(ECC_DIR)/src/rtl/vta_key_decode.sv $(ECC_CODE_DIR)_fault/vta_key_decode.sv
	! { $(call ecc_code_check,$(ECC_CODE_DIR)_fault/run,$(ECC_CODE_DIR)_fault/vta_key_decode.sv); }
	grep -q '^ERROR good word' $(ECC_CODE_DIR)_fault/run/check.log
	@echo "ecc-code-check-test: the changed column is caught"

# Faults of the derivative, each a change of its RTL patch. A fault counts as
# caught only where the bench builds, the named run fails and the bench itself
# prints the expected error, so that a build error or a crash is never taken
# for a catch.
ECC_FAULTS ?= ecc_fault_decoder_column ecc_fault_raw_valid ecc_fault_no_write_back ecc_fault_failed_as_key \
  ecc_fault_no_fixed_count ecc_fault_claim_not_empty ecc_fault_claim_no_change
ECC_FAULT_DIR = $(ECC_DIR)/faults
ECC_FAULT_THREADS ?= 2

ECC_FAULT_RUN_ecc_fault_decoder_column := test=ecc_inject
ECC_FAULT_ERROR_ecc_fault_decoder_column := ERROR tile
ECC_FAULT_RUN_ecc_fault_raw_valid := test=ecc_drain
ECC_FAULT_ERROR_ecc_fault_raw_valid := ERROR tile
ECC_FAULT_RUN_ecc_fault_no_write_back := test=ecc_inject
ECC_FAULT_ERROR_ecc_fault_no_write_back := ERROR no transfer
ECC_FAULT_RUN_ecc_fault_failed_as_key := test=ecc_inject
ECC_FAULT_ERROR_ecc_fault_failed_as_key := ERROR CNT_UNCORRECTABLE
ECC_FAULT_RUN_ecc_fault_no_fixed_count := test=ecc_inject
ECC_FAULT_ERROR_ecc_fault_no_fixed_count := ERROR CNT_CORRECTED
# an assertion's line starts with the simulation time
ECC_FAULT_RUN_ecc_fault_claim_not_empty := test=ecc_inject
ECC_FAULT_ERROR_ecc_fault_claim_not_empty := \[[0-9]*\] %Error: .*Assertion failed in .*u_compare\.g_check\[[0-3]\]\.a_claim_empty
ECC_FAULT_CHECKS_ecc_fault_claim_not_empty := ecc/claim_check_rtl.patch
ECC_FAULT_RUN_ecc_fault_claim_no_change := test=workload
ECC_FAULT_ERROR_ecc_fault_claim_no_change := \[[0-9]*\] %Error: .*Assertion failed in .*u_compare\.g_check\[[0-3]\]\.a_claim_change
ECC_FAULT_CHECKS_ecc_fault_claim_no_change := ecc/claim_check_rtl.patch

# a bench target on copies: $(call ecc_copy_bench,COPIES_DIR)
ecc_copy_bench = $(MAKE) --no-print-directory BENCH_THREADS=$(ECC_FAULT_THREADS) BENCH_DIR=$(1)/bench \
  BENCH_RTL="$(subst $(ECC_DIR)/src/,$(1)/src/,$(ECC_RTL))" \
  BENCH_SOURCES="$(addprefix $(1)/src/,$(BENCH_SOURCES) $(ECC_BENCH_EXTRA))" \
  BENCH_MODELS="$(addprefix $(1)/bench/,$(addsuffix .v,$(ECC_MACROS))) $(addprefix $(1)/src/,$(filter tb/%,$(BENCH_MODELS)))" \
  BENCH_PERIOD_NS=$(ECC_PERIOD_NS)

# The fault changes one of the RTL patches in a copy. A fault that only an
# assertion catches names the patch that adds it (ECC_FAULT_CHECKS_name),
# which is applied after the RTL patches unless they hold it already.
ECC_FAULT_WORK = $(ECC_FAULT_DIR)/$*
ECC_FAULT_RTL_PATCHES = $(ECC_RTL_PATCHES) $(filter-out $(ECC_RTL_PATCHES),$(ECC_FAULT_CHECKS_$*))
ECC_FAULT_PATCHES = $(filter-out $(ECC_RTL_PATCHES) $(ECC_TB_PATCHES) $(ECC_TABLE_PATCHES),$(ECC_PATCHES)) \
  $(addprefix $(ECC_FAULT_WORK)/patches/,$(ECC_FAULT_RTL_PATCHES)) $(wildcard $(ECC_TB_PATCHES)) $(ECC_TABLE_PATCHES)

.PHONY: ecc-fault-bench

# every fault, or one by name (make ecc-fault-bench ECC_FAULTS=ecc_fault_no_write_back)
ecc-fault-bench:
	@[ -n "$(strip $(ECC_FAULTS))" ] || { echo "ecc-fault-bench: no fault named"; exit 1; }
	@missed=""; \
	for name in $(ECC_FAULTS); do \
	  $(MAKE) --no-print-directory ecc-fault-case-$$name || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "ecc-fault-bench: not caught:$$missed"; exit 1; fi; \
	echo "ecc-fault-bench: every fault caught at $(ECC_PERIOD_NS) ns: $(ECC_FAULTS)"

ecc-fault-case-%: tests/cases/%.patch $(ECC_RTL_PATCHES) $(wildcard $(ECC_TB_PATCHES))
	@[ -n "$(ECC_FAULT_RUN_$*)" ] && [ -n "$(ECC_FAULT_ERROR_$*)" ] || { echo "$*: no run or error named for the fault"; exit 1; }
	rm -rf $(ECC_FAULT_WORK)
	mkdir -p $(ECC_FAULT_WORK)/patches
	cp --parents $(ECC_FAULT_RTL_PATCHES) $(ECC_FAULT_WORK)/patches
	patch --quiet -p1 -d $(ECC_FAULT_WORK)/patches < $<
	@for patch in $(ECC_FAULT_RTL_PATCHES); do cmp -s $$patch $(ECC_FAULT_WORK)/patches/$$patch || exit 0; done; \
	  echo "$*: the fault changes no RTL patch"; exit 1
	SOURCES_ADD="$(ECC_NEW_RTL)" SOURCES_ADD_BEFORE=$(ECC_NEW_RTL_BEFORE) SOURCES_MACROS="$(ECC_MACROS)" \
	  scripts/eco_sources.sh $(ECC_FAULT_WORK) $(ECC_FAULT_PATCHES)
	$(call ecc_copy_bench,$(ECC_FAULT_WORK)) bench-build > $(ECC_FAULT_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(ECC_FAULT_WORK)/build.log; exit 1; }
	@if $(call ecc_copy_bench,$(ECC_FAULT_WORK)) bench-run BENCH_RUNS="$(ECC_FAULT_RUN_$*)" \
	  BENCH_RUN_FLAGS=+verilator+error+limit+1000 > $(ECC_FAULT_WORK)/bench.log 2>&1; then \
	  grep -E '^test=' $(ECC_FAULT_WORK)/bench.log; echo "$*: not caught, the $(ECC_FAULT_RUN_$*) run passes"; exit 1; \
	fi; \
	grep -E '^test=' $(ECC_FAULT_WORK)/bench.log | sed 's/ *FIGURE.*//'; \
	log=$(ECC_FAULT_WORK)/bench/logs/$(ECC_FAULT_RUN_$*).log; \
	[ -s $$log ] || { echo "$*: no log of the $(ECC_FAULT_RUN_$*) run"; exit 1; }; \
	error=$$(grep -m 1 '^$(ECC_FAULT_ERROR_$*)' $$log); \
	if [ -z "$$error" ]; then \
	  echo "$*: not caught, the $(ECC_FAULT_RUN_$*) run fails without '$(ECC_FAULT_ERROR_$*)'"; \
	  grep -m 1 '^ERROR' $$log; exit 1; \
	fi; \
	echo "$*: caught by the $(ECC_FAULT_RUN_$*) run: $$error"

# Mutant 5 of the sign-off run holds match[3] at 1 in the claim's change term.
# The equivalence tool proves the compare and a copy with the mutant equal on
# every output, with the change flag taken only beside a claim and only where
# the condition of the claim assertions holds.
ECC_CLAIM_DIR = $(ECC_DIR)/claim_proof
ECC_CLAIM_UNIT = $(ECC_DIR)/src/rtl/vta_compare.sv
ECC_CLAIM_SEEN := tools/claim_seen.sv
ECC_CLAIM_THREADS ?= 4

# the unit with the mutant: $(call ecc_claim_mutant,DIR)
ecc_claim_mutant = mkdir -p $(1) && \
  sed "s/change\[b\] = !match\[b\] ||/change[b] = !(b == 3 ? 1'b1 : match[b]) ||/" $(ECC_CLAIM_UNIT) > $(1)/vta_compare.sv && \
  [ "$$(diff $(ECC_CLAIM_UNIT) $(1)/vta_compare.sv | grep -c '^>')" = 1 ]

.PHONY: ecc-claim-proof ecc-claim-proof-test

ecc-claim-proof: ecc-sources $(ECC_CLAIM_SEEN) tools/claim_proof.tcl
	rm -rf $(ECC_CLAIM_DIR)
	$(call ecc_claim_mutant,$(ECC_CLAIM_DIR)/mutant)
	tclsh tools/claim_proof.tcl $(ECC_CLAIM_DIR) $(ECC_CLAIM_UNIT) $(ECC_CLAIM_DIR)/mutant/vta_compare.sv \
	  $(ECC_CLAIM_SEEN) $(ECC_CLAIM_THREADS)

# Without the condition the mutant must show at bank 3's change flag, and
# only where the incoming age is 15.
ecc-claim-proof-test: ecc-sources $(ECC_CLAIM_SEEN) tools/claim_proof.tcl
	rm -rf $(ECC_CLAIM_DIR)_test
	$(call ecc_claim_mutant,$(ECC_CLAIM_DIR)_test/mutant)
	sed 's/ && held\[b\];/;/' $(ECC_CLAIM_SEEN) > $(ECC_CLAIM_DIR)_test/mutant/claim_seen.sv
	! cmp -s $(ECC_CLAIM_SEEN) $(ECC_CLAIM_DIR)_test/mutant/claim_seen.sv
	@tclsh tools/claim_proof.tcl $(ECC_CLAIM_DIR)_test $(ECC_CLAIM_UNIT) $(ECC_CLAIM_DIR)_test/mutant/vta_compare.sv \
	  $(ECC_CLAIM_DIR)_test/mutant/claim_seen.sv $(ECC_CLAIM_THREADS) > $(ECC_CLAIM_DIR)_test/proof.log 2>&1; status=$$?; \
	cat $(ECC_CLAIM_DIR)_test/proof.log; \
	[ $$status -eq 1 ] || { echo "ecc-claim-proof-test: exit $$status where 1, not equal, was due"; exit 1; }; \
	grep -q '^claim proof: differs at claim_new\[3\] .* entry_age 1111' $(ECC_CLAIM_DIR)_test/proof.log \
	  || { echo "ecc-claim-proof-test: no difference at claim_new[3] with entry_age 15"; exit 1; }; \
	echo "ecc-claim-proof-test: without the condition the mutant shows at claim_new[3] with entry_age 15"

# The constraints on the derivative's netlist: its own grade is accepted with
# the macro derate on both masters, and the base grade is refused, with the
# base key bank master unloaded and with it loaded beside the design's.
ECC_GRADE_CASE_DIR = $(ECC_DIR)/grade_case

.PHONY: ecc-grade-test

ecc-grade-test: ecc-synth constraints/vta.sdc scripts/kit_views.tcl tests/cases/grade_fault.tcl tests/cases/grade_fault.expected
	$(MAKE) --no-print-directory KEY_MACRO=fakeram7_256x32 GRADE_DIR=$(BUILD)/grade grade
	rm -rf $(ECC_GRADE_CASE_DIR)
	mkdir -p $(ECC_GRADE_CASE_DIR)
	KEY_MACRO=$(ECC_KEY_MACRO) CASE_NETLIST=$(abspath $(ECC_DIR)/synth/vta.v) CASE_OWN_GRADE=$(abspath $(ECC_GRADE_DIR)/grade.tcl) \
	  CASE_BASE_GRADE=$(abspath $(BUILD)/grade/grade.tcl) CASE_DIR=$(abspath $(ECC_GRADE_CASE_DIR)) \
	  $(OWN_TOOL) tests/cases/grade_fault.tcl > $(ECC_GRADE_CASE_DIR)/grade_fault.log 2>&1 \
	  || { tail -n 20 $(ECC_GRADE_CASE_DIR)/grade_fault.log; exit 1; }
	grep -E '^(own|base|base_loaded): ' $(ECC_GRADE_CASE_DIR)/grade_fault.log
	$(call own_expect,tests/cases/grade_fault.expected,$(ECC_GRADE_CASE_DIR)/grade_fault.log)
	@echo "ecc-grade-test: the base grade is refused on the derivative's netlist"
