#!/usr/bin/env bash
# usage: tools/reset_sim.sh DIR FILE...  (DIR gets reset_sim.log)
set -uo pipefail
dir=$1
shift
threads=${OWN_THREADS:-4}

mkdir -p "$dir"
poppy sim --threads "$threads" --build-threads "$threads" --cache "$dir/cache" --timescale 1ns/1ps \
  --top reset_sim_tb "$@" scripts/reset_sim_tb.sv > "$dir/reset_sim.log" 2>&1
status=$?
grep -E '^(FAIL|apb|output beat|[0-9]+ samples|RESET )' "$dir/reset_sim.log"

[ $status -eq 0 ] && grep -qx 'RESET PASS' "$dir/reset_sim.log" && ! grep -q '^FAIL' "$dir/reset_sim.log"
