#!/usr/bin/env bash
# every landing: function checks with coverage, the testbench with its unit checks, the flow through
# global placement, equivalence, the early constraint run and the floorplan check; a step that can't run fails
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
  local log=$1
  shift
  signoff run signoff/vta.toml "$@" > "$log.out" 2>&1
  local rc=$?
  cat "$log.out"
  tail -n 1 "$log.out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ $rc -eq 0 ]
}

step function signoff_step build/ci/function -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step unit_checks make bench
step synthesis make synth
step placement make place
step equivalence make equivalence
step early signoff_step build/ci/early -j 8 --early build/flow/vta_placed.def --out build/signoff/ci_early
step floorplan make floorplan-check
step floorplan_fault make floorplan-check-test
step flow_faults make flow-checks-test
step scan_shift make scan-check OWN_STAGE=placed
step scan_fault make scan-check-test OWN_STAGE=placed
step reset_x make reset-check
step reset_fault make reset-check-test

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
