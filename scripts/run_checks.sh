#!/usr/bin/env bash
# usage: scripts/run_checks.sh LOG_DIR [VARIABLE=value ...] TARGET ...
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=$1
shift
settings=()
while [ $# -gt 0 ] && [[ $1 == *=* ]]; do
  settings+=("$1")
  shift
done
mkdir -p "$log_dir"

passed=0
failed=0
results=()
for target in "$@"; do
  log=$log_dir/$target.log
  start=$SECONDS
  if ${MAKE:-make} --no-print-directory "$target" "${settings[@]}" > "$log" 2>&1; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  # the last line of a check is its result
  last=$(grep -v -e '^make' -e '^$' "$log" | tail -n 1)
  results+=("$(printf '%-20s %-4s %6d s  %s' "$target" "$verdict" $((SECONDS - start)) "$last")")
  echo "${results[-1]}"
done

echo
echo "summary (logs in $log_dir):"
printf '  %s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
