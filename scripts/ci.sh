#!/usr/bin/env bash
# every landing: function checks with coverage, the testbench with its unit checks, the flow through
# global placement, equivalence, the early constraint run, the floorplan check, the design and bench
# checks of the release 1.2 ECO on its patched copies, the same for the release 1.3 grade and the release
# 1.4 base, each with its own flow through global placement, and the release 1.4.1 change on its copies;
# a step that can't run fails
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

# the release 1.3 grade at 937.5 MHz: its design and bench checks, the bench's unit checks, the flow
# through global placement with the floorplan and scan checks, the early constraint run and equivalence
fast_function() {
  make fast-sources && signoff_step signoff/vta_fast.toml build/ci/fast_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_fast_function
}
step fast_function fast_function
step fast_unit_checks make fast-bench
step fast_placement make fast-place
step fast_equivalence make fast-equivalence
step fast_early signoff_step signoff/vta_fast.toml build/ci/fast_early -j 8 --early build/fast/flow/vta_placed.def \
  --out build/signoff/ci_fast_early
step fast_floorplan make fast-floorplan-check
step fast_scan_shift make fast-scan-check OWN_STAGE=placed

# the release 1.4 base with spare cells: its design and bench checks, the bench's unit checks at both
# periods, the flow through global placement with equivalence, the early constraint run, the floorplan
# and scan checks, and the spare census with its fault case
spare_function() {
  make spare-sources && signoff_step signoff/vta_spare.toml build/ci/spare_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_spare_function
}
step spare_function spare_function
step spare_unit_checks make spare-bench
step spare_window make spare-window-fault
step spare_placement make spare-place
step spare_equivalence make spare-equivalence
step spare_early signoff_step signoff/vta_spare.toml build/ci/spare_early -j 8 --early build/spare/flow/vta_placed.def \
  --out build/signoff/ci_spare_early
step spare_floorplan make spare-floorplan-check
step spare_scan_shift make spare-scan-check OWN_STAGE=placed
step spare_census make spare-census SPARE_PLACED_STAGE=placed
step spare_census_fault make spare-census-test SPARE_PLACED_STAGE=placed

# release 1.4.1, the metal-only change on the base: its design and bench checks, the bench's unit
# checks with the saturation trials and the regression's seeds, the fault of a counter that still
# wraps, and the census of used spare cells with its fault case on the placed base
metal_function() {
  make metal-sources && signoff_step signoff/vta_metal.toml build/ci/metal_function -j 8 --only lock,design,bench \
    --out build/signoff/ci_metal_function
}
step metal_function metal_function
step metal_unit_checks make metal-bench
step metal_fault make metal-fault-bench METAL_FAULTS=metal_fault_still_wraps
step metal_census_fault make metal-census-placed-test

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
