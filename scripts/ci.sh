#!/usr/bin/env bash
# every landing: function checks with coverage, the testbench with its unit checks, the flow through
# global placement, equivalence, the early constraint run, the floorplan check, the design and bench
# checks of releases 1.2 to 1.5 on their patched copies, and the release 1.6 derivative with its own
# flow through detailed placement; a step that can't run fails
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

# the release 1.2 ECO: its design and bench checks on the patched copies, and the bench's unit checks
eco_function() {
  make eco-sources && signoff_step signoff/vta_eco.toml build/ci/eco_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_eco_function
}
step eco_function eco_function
step eco_unit_checks make eco-bench

# the release 1.3 grade at 937.5 MHz: its design and bench checks and the bench's unit checks; its flow
# steps run in make signoff, since its sources are unchanged since its release
fast_function() {
  make fast-sources && signoff_step signoff/vta_fast.toml build/ci/fast_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_fast_function
}
step fast_function fast_function
step fast_unit_checks make fast-bench

# the release 1.4 base with spare cells: its design and bench checks, the bench's unit checks at both
# periods and the refusal window's fault; its flow steps run in make signoff
spare_function() {
  make spare-sources && signoff_step signoff/vta_spare.toml build/ci/spare_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_spare_function
}
step spare_function spare_function
step spare_unit_checks make spare-bench
step spare_window make spare-window-fault

# release 1.4.1, the metal-only change on the base: its design and bench checks, the bench's unit
# checks with the saturation trials and the regression's seeds, and the fault of a counter that still
# wraps; the census of used spare cells on the placed base runs in make signoff
metal_function() {
  make metal-sources && signoff_step signoff/vta_metal.toml build/ci/metal_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_metal_function
}
step metal_function metal_function
step metal_unit_checks make metal-bench
step metal_fault make metal-fault-bench METAL_FAULTS=metal_fault_still_wraps

# the release 1.5 derivative vta-lite: its design and bench checks, the bench's unit checks with the
# queue occupancy check's fault case and one fault of the derivative; its flow steps run in make
# signoff, since its sources are unchanged since its release
lite_function() {
  make lite-sources && signoff_step signoff/vta_lite.toml build/ci/lite_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_lite_function
}
step lite_function lite_function
step lite_unit_checks make lite-bench
step lite_occupancy make lite-fop-check-test
step lite_fault make lite-fault-bench LITE_FAULTS=lite_fault_full_late

# the release 1.6 derivative vta-ecc: its design and bench checks, the bench's unit checks with the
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
