#!/usr/bin/env bash
# patched copies of the RTL and testbench, and a design file that names them;
# a copy is replaced only when its content changes
# usage: [SOURCES_CORE_PERIOD_NS=1.066] [SOURCES_ADD="rtl/a.sv .." SOURCES_ADD_BEFORE=rtl/b.sv]
#   [SOURCES_MACROS="m1 m2"] [SOURCES_RUNS="test=a test=b,seed=2"] [SOURCES_RUNS_LEFT_OUT="test=c"]
#   eco_sources.sh OUT_DIR PATCH...
# a grade's period goes into the design file's clk_core and every bench run;
# files that the patches add go into the design file's list before the one
# named, and a derivative with other macros names them in place of the design's
set -euo pipefail
out=$1
shift

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/src"
cp -r rtl tb "$work/src/"
for patch in "$@"; do
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$work/src" < "$patch"
done
if find "$work/src" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco sources: a patch left rejects" >&2
  exit 1
fi
for name in ${SOURCES_ADD:-}; do
  [ -f "$work/src/$name" ] || { echo "eco sources: no patch added $name" >&2; exit 1; }
done

# design file: the same design, with the sources taken from the copies
python3 - "$out" "$work/design.json" <<'PYTHON'
import json, os, sys
out, target = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
design["files"] = [f"{out}/src/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/src/{name}" for name in design["bench"]["files"]]
added = os.environ.get("SOURCES_ADD", "").split()
if added:
    before = f"{out}/src/{os.environ['SOURCES_ADD_BEFORE']}"
    if before not in design["files"]:
        sys.exit(f"eco sources: {before} is not in the design file")
    if any(f"{out}/src/{name}" in design["files"] for name in added):
        sys.exit("eco sources: an added file is in the design file already")
    at = design["files"].index(before)
    design["files"][at:at] = [f"{out}/src/{name}" for name in added]
macros = os.environ.get("SOURCES_MACROS", "").split()
if macros:
    design["macros"] = macros
# runs that the patches add to the bench, and runs left to make's bench, in bench-run's format
for run in os.environ.get("SOURCES_RUNS_LEFT_OUT", "").split():
    plusargs = "+" + run.replace(",", " +")
    if plusargs not in design["bench"]["plusargs"]:
        sys.exit(f"eco sources: the design file has no run {run}")
    design["bench"]["plusargs"].remove(plusargs)
for run in os.environ.get("SOURCES_RUNS", "").split():
    design["bench"]["plusargs"].append("+" + run.replace(",", " +"))
period = os.environ.get("SOURCES_CORE_PERIOD_NS")
if period:
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = float(period)
            clock["target_ns"] = float(period)
    design["bench"]["plusargs"] = [f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]]
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
PYTHON

mkdir -p "$out"
changed=0
while read -r name; do
  mkdir -p "$out/$(dirname "$name")"
  if ! cmp -s "$work/$name" "$out/$name"; then
    cp "$work/$name" "$out/$name"
    changed=$((changed + 1))
  fi
done < <(cd "$work" && find . -type f | sed 's|^\./||' | sort)
while read -r name; do
  [ -e "$work/$name" ] || { rm -f "$out/$name"; changed=$((changed + 1)); }
done < <(cd "$out" && find src design.json -type f 2>/dev/null | sort)
echo "eco sources: $changed files written in $out"
