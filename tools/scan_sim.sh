#!/usr/bin/env bash
# usage: tools/scan_sim.sh DIR FILE...  (DIR holds chains.svh and gets shift.log)
set -uo pipefail
dir=$1
shift
threads=${OWN_THREADS:-4}

poppy sim --threads "$threads" --build-threads "$threads" --cache "$dir/cache" --timescale 1ns/1ps \
  -nospecify --top scan_shift_tb -I"$dir" "$@" scripts/scan_shift_tb.sv > "$dir/shift.log" 2>&1
status=$?
grep -E '^(FAIL|pass|[0-9]+ passed|SCAN )' "$dir/shift.log"

# poppy exits 1 on an error of its own; the bench's verdict is its own line
[ $status -eq 0 ] && grep -qx 'SCAN PASS' "$dir/shift.log" && ! grep -q '^FAIL' "$dir/shift.log"
