#!/usr/bin/env bash
# Every landing: function checks with coverage, the testbench with its unit checks, the flow through
# global placement, equivalence, the early constraint run, the floorplan check, the start check of
# make signoff and its cleanup, the design and bench checks of the current release's 800 MHz and
# 937.5 MHz grades and vta-lite, the workload run at IFB_DEPTH 5 and 6, and vta-ecc with its own flow
# through detailed placement. The flows of the other configurations and release 1.2's checks run in
# make signoff. A step that can't run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-18s pass  %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-18s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# a sign-off run passes unless its verdict is FAIL or ERROR
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log.out" 2>&1
  local rc=$?
  cat "$log.out"
  tail -n 1 "$log.out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ $rc -eq 0 ]
}

step function signoff_step signoff/vta.toml build/ci/function -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step unit_checks make bench
step synthesis make synth
step placement make place
step equivalence make equivalence
step early signoff_step signoff/vta.toml build/ci/early -j 8 --early build/flow/vta_placed.def --out build/signoff/ci_early
step floorplan make floorplan-check
step floorplan_fault make floorplan-check-test
step flow_faults make flow-checks-test
step scan_shift make scan-check OWN_STAGE=placed
step scan_fault make scan-check-test OWN_STAGE=placed
step reset_x make reset-check
step reset_fault make reset-check-test
step disk_faults make signoff-disk-check-test release-clean-test

# the 800 MHz and 937.5 MHz grades and vta-lite of the current release: design and bench checks, and the
# testbench with its unit checks
step spare_function make spare-function
step spare_unit_checks make spare-bench
step fast_function make fast-function
step fast_unit_checks make fast-bench
step lite_function make lite-function
step lite_unit_checks make lite-bench
step table_depths make table-depths

# the derivative vta-ecc: its design and bench checks, the bench's unit checks with the
# error runs, the code check and its fault case, one fault of the derivative, the flow through
# detailed placement with equivalence, the early constraint run, and the floorplan and scan checks
ecc_function() {
  make ecc-sources && signoff_step signoff/vta_ecc.toml build/ci/ecc_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_ecc_function
}
step ecc_function ecc_function
step ecc_unit_checks make ecc-bench
step ecc_code make ecc-code-check
step ecc_code_fault make ecc-code-check-test
step ecc_grade make ecc-grade-test
step ecc_fault make ecc-fault-bench ECC_FAULTS=ecc_fault_no_write_back
step ecc_placement make ecc-place
step ecc_equivalence make ecc-equivalence
step ecc_early make ecc-early OWN_THREADS=8
step ecc_floorplan make ecc-floorplan-check
step ecc_scan_shift make ecc-scan-check OWN_STAGE=placed

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
