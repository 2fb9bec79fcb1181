#!/usr/bin/env bash
# usage: [BUILD=build] scripts/release_clean.sh [--dry-run] [--keep FILE]... FOLDER...
set -uo pipefail
cd "$(dirname "$0")/.."

dry_run=no
keep=()
folders=()
while [ $# -gt 0 ]; do
  case $1 in
    --dry-run) dry_run=yes ;;
    --keep) keep+=("$(realpath -m "$2")"); shift ;;
    *) folders+=("$1") ;;
  esac
  shift
done
[ ${#folders[@]} -gt 0 ] || { echo "release clean: no folder named"; exit 1; }
build=$(realpath -e "${BUILD:-build}") || { echo "release clean: no build folder ${BUILD:-build}"; exit 1; }

# heavy files by name, and whole folders of compiled benches and simulator caches
HEAVY_FILES=('*.odb' '*.def' '*.gds' '*.gds.gz' '*.oas' '*.spef' '*.v' '*.guide' '*.vcd' '*.fst')
HEAVY_FOLDERS=(obj cache)

mib() { awk -v kib="$1" 'BEGIN { printf "%.1f", kib / 1024 }'; }
free_kib() { df -Pk "$build/" | awk 'NR == 2 { print $4 }'; }

# every folder is checked before anything is removed
for folder in "${folders[@]}"; do
  case $(realpath -m "$folder") in
    "$build"/?*) ;;
    *) echo "release clean: refused, $folder is not inside the build folder $build"; exit 1 ;;
  esac
done

status=0
total=0
before=$(free_kib)
for folder in "${folders[@]}"; do
  path=$(realpath -m "$folder")
  if [ ! -d "$path" ]; then
    echo "$folder: no such folder, nothing removed"
    continue
  fi
  size=$(du -sk "$path" | awk '{ print $1 }')
  freed=0

  # copies of the project that the faults check planted its faults in: all but their logs and reports
  found=()
  while IFS= read -r -d '' makefile; do
    copy=$(dirname "$makefile")
    [ -f "$copy/design.json" ] && [ -d "$copy/mk" ] && found+=("$copy")
  done < <(find "$path" -name Makefile -type f -print0)
  copies=()
  skip=()
  for copy in "${found[@]}"; do
    for outer in "${found[@]}"; do
      [[ $copy == "$outer"/* ]] && continue 2
    done
    copies+=("$copy")
    skip+=(-path "$copy" -prune -o)
  done
  for copy in "${copies[@]}"; do
    copy_kib=$(find "$copy" -type f ! -name '*.log' ! -name report.json -printf '%k\n' | awk '{ sum += $1 } END { print sum + 0 }')
    echo "  ${copy#"$build"/}/  copy of the project, $(mib "$copy_kib") MiB"
    if [ $dry_run = no ]; then
      find "$copy" -type f ! -name '*.log' ! -name report.json -delete && find "$copy" -mindepth 1 -type d -empty -delete \
        || status=1
    fi
    freed=$((freed + copy_kib))
  done

  for name in "${HEAVY_FOLDERS[@]}"; do
    [ -d "$path" ] || break
    while IFS= read -r -d '' dir; do
      dir_kib=$(du -sk "$dir" | awk '{ print $1 }')
      echo "  ${dir#"$build"/}/  $(mib "$dir_kib") MiB"
      [ $dry_run = yes ] || rm -rf "$dir" || status=1
      freed=$((freed + dir_kib))
    done < <(find "$path" "${skip[@]}" -type d -name "$name" -prune -print0)
  done

  for pattern in "${HEAVY_FILES[@]}"; do
    [ -d "$path" ] || break
    count=0
    pattern_kib=0
    while IFS=$'\t' read -r -d '' file_kib file; do
      for held in "${keep[@]}"; do
        [ "$file" = "$held" ] && continue 2
      done
      [ $dry_run = yes ] || rm -f "$file" || status=1
      count=$((count + 1))
      pattern_kib=$((pattern_kib + file_kib))
    done < <(find "$path" "${skip[@]}" -type f -name "$pattern" -printf '%k\t%p\0')
    [ $count -eq 0 ] || echo "  $pattern  $count files  $(mib "$pattern_kib") MiB"
    freed=$((freed + pattern_kib))
  done

  total=$((total + freed))
  echo "$folder: $(mib "$freed") of $(mib "$size") MiB removed, $(mib $((size - freed))) MiB left"
done

if [ $dry_run = yes ]; then
  echo "release clean: dry run, $(mib "$total") MiB would be removed"
else
  echo "release clean: $(mib "$total") MiB removed, free space $(mib "$before") MiB before and $(mib "$(free_kib)") MiB after"
fi
exit $status
