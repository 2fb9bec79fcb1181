#!/usr/bin/env bash
# usage: disk_watch.sh BUILD_DIR OUT_FILE STOP_FILE [INTERVAL_S] [WATCH_PID]
# lines "seconds folder KiB", with the file system's used KiB as df and the
# temporary folder as tmp, until STOP_FILE exists or WATCH_PID has ended
set -uo pipefail
build=$1
out=$2
stop=$3
interval=${4:-30}
watch=${5:-}
start=$SECONDS

sample() {
  local now=$((SECONDS - start))
  local lines=() dir kib
  lines+=("$now df $(df -Pk "$build/" | awk 'NR == 2 { print $3 }')")
  lines+=("$now tmp $(du -skx "${TMPDIR:-/tmp}" 2>/dev/null | awk '{ print $1 }')")
  for dir in "$build"/* "$build"/signoff/*; do
    [ -d "$dir" ] && [ "$dir" != "$build/signoff" ] || continue
    kib=$(du -sk "$dir" 2>/dev/null | awk '{ print $1 }')
    # a folder removed while it was read is left out of this sample
    [ -n "$kib" ] && lines+=("$now ${dir#"$build"/} $kib")
  done
  printf '%s\n' "${lines[@]}" >> "$out"
}

running() {
  [ ! -e "$stop" ] && { [ -z "$watch" ] || kill -0 "$watch" 2>/dev/null; }
}

mkdir -p "$(dirname "$out")"
: > "$out"
while running; do
  sample
  for ((waited = 0; waited < interval; waited++)); do
    running || break
    sleep 1
  done
done
sample
