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
  ecc_fault_no_fixed_count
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

# a bench target on copies: $(call ecc_copy_bench,COPIES_DIR)
ecc_copy_bench = $(MAKE) --no-print-directory BENCH_THREADS=$(ECC_FAULT_THREADS) BENCH_DIR=$(1)/bench \
  BENCH_RTL="$(subst $(ECC_DIR)/src/,$(1)/src/,$(ECC_RTL))" \
  BENCH_SOURCES="$(addprefix $(1)/src/,$(BENCH_SOURCES) $(ECC_BENCH_EXTRA))" \
  BENCH_MODELS="$(addprefix $(1)/bench/,$(addsuffix .v,$(ECC_MACROS))) $(addprefix $(1)/src/,$(filter tb/%,$(BENCH_MODELS)))" \
  BENCH_PERIOD_NS=$(ECC_PERIOD_NS)

ECC_FAULT_WORK = $(ECC_FAULT_DIR)/$*
ECC_FAULT_RTL_PATCH = $(ECC_FAULT_WORK)/patches/$(ECC_RTL_PATCHES)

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
	mkdir -p $(dir $(ECC_FAULT_RTL_PATCH))
	cp $(ECC_RTL_PATCHES) $(ECC_FAULT_RTL_PATCH)
	patch --quiet -p1 -d $(ECC_FAULT_WORK)/patches < $<
	! cmp -s $(ECC_RTL_PATCHES) $(ECC_FAULT_RTL_PATCH)
	SOURCES_ADD="$(ECC_NEW_RTL)" SOURCES_ADD_BEFORE=$(ECC_NEW_RTL_BEFORE) SOURCES_MACROS="$(ECC_MACROS)" \
	  scripts/eco_sources.sh $(ECC_FAULT_WORK) $(patsubst $(ECC_RTL_PATCHES),$(ECC_FAULT_RTL_PATCH),$(ECC_PATCHES))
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
