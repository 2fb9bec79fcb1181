#!/usr/bin/env bash
# usage: regress.sh LOG_DIR FIRST_SEED SEEDS THREADS TIMEOUT PERIOD=BINARY... -- RUN...
#        regress.sh --one LOG_DIR TIMEOUT PERIOD BINARY RUN SEED
# every run at every period for each seed, THREADS at a time, with bench-run's pass rule
set -uo pipefail

# one run
if [ "${1:-}" = --one ]; then
  log_dir=$2 timeout=$3 period=$4 binary=$5 run=$6 seed=$7
  name=$run,seed=$seed
  log=$log_dir/$period/$name.log
  args="+$(echo "$name" | sed 's/,/ +/g') +period_ns=$period"
  if [ -x "$binary" ]; then
    timeout "$timeout" "$binary" $args > "$log" 2>&1
    rc=$?
  else
    echo "no bench binary $binary" > "$log"
    rc=127
  fi

  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
    first=
  else
    verdict=FAIL
    first=$(grep -m 1 -e '^ERROR ' -e '^%Error' -e 'Assertion failed' -e 'BENCH FAIL' "$log")
    if [ $rc -eq 124 ]; then
      first="time-out after $timeout s${first:+, $first}"
    elif [ -z "$first" ]; then
      first="exit $rc, last line: ${last:-none}"
    fi
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$period" "$run" "$seed" "$verdict" "$first" > "$log_dir/$period/$name.verdict"
  exit 0
fi

log_dir=$1 first_seed=$2 seeds=$3 threads=$4 timeout=$5
shift 5
periods=()
binaries=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  periods+=("${1%%=*}")
  binaries+=("${1#*=}")
  shift
done
shift

# a run's own seed is replaced, so runs that differ only in it become one
runs=$(for run in "$@"; do echo "$run" | sed -E 's/,seed=[0-9]+//'; done | awk '!seen[$0]++')

jobs=$log_dir/jobs.txt
mkdir -p "$log_dir"
: > "$jobs"
for index in "${!periods[@]}"; do
  period=${periods[$index]}
  rm -rf "${log_dir:?}/$period"
  mkdir -p "$log_dir/$period"
  for run in $runs; do
    for ((seed = first_seed; seed < first_seed + seeds; seed++)); do
      echo "$period ${binaries[$index]} $run $seed" >> "$jobs"
    done
  done
done

start=$SECONDS
echo "regress: $(wc -l < "$jobs") runs, $threads at a time, logs in $log_dir"
xargs -P "$threads" -L 1 "$0" --one "$log_dir" "$timeout" < "$jobs"
elapsed=$((SECONDS - start))

# summary
results=$log_dir/results.tsv
missing=0
: > "$results"
while read -r period binary run seed; do
  verdict=$log_dir/$period/$run,seed=$seed.verdict
  if [ -s "$verdict" ]; then
    cat "$verdict" >> "$results"
  else
    printf '%s\t%s\t%s\tFAIL\tno result\n' "$period" "$run" "$seed" >> "$results"
    missing=$((missing + 1))
  fi
done < "$jobs"

echo
printf '%-8s %-20s %6s %6s  %s\n' period run seeds failed 'failing seeds'
awk -F'\t' '{ key = $1 "\t" $2; if (!(key in runs)) order[++count] = key; runs[key]++
             if ($4 != "pass") { failed[key]++; seeds[key] = seeds[key] (seeds[key] == "" ? "" : " ") $3 } }
  END { for (i = 1; i <= count; i++) { split(order[i], part, "\t")
          printf "%-8s %-20s %6d %6d  %s\n", part[1], part[2], runs[order[i]], failed[order[i]], seeds[order[i]] } }' "$results"

failures=$(awk -F'\t' '$4 != "pass"' "$results" | wc -l)
total=$(wc -l < "$results")
if [ "$failures" -gt 0 ]; then
  echo
  echo "failures:"
  awk -F'\t' '$4 != "pass" { printf "%-8s %-20s seed %-6s %s\n", $1, $2, $3, $5 }' "$results"
fi
echo
echo "regress: $total runs, $((total - failures)) passed, $failures failed, $missing without a result, $elapsed s"
[ "$failures" -eq 0 ]
