#!/usr/bin/env bash
# ============================================================================
# release_rtl.sh : release 1.1 RTL and benches patched into copies
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

root=build/r1_1
mkdir -p "$root"

# The design descriptions are patched under their short names, every other
# file in place. A hunk that does not apply exactly fails the script.
apply_patches() {
  local stage=$1
  shift
  local patch target place
  for patch in "$@"; do
    target=$(sed -n 's|^+++ b/||p' "$patch" | head -1)
    if [ "$target" = designs/dsc_slice.json ]; then
      place=("$stage"/dsc_slice.json)
    elif [ "$target" = design.json ]; then
      place=("$stage"/dsc_top.json)
    else
      place=(-p1 -d "$stage")
    fi
    if ! patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch --quiet \
         "${place[@]}" < "$patch"; then
      echo "FAIL $patch does not apply to $target"
      return 1
    fi
    echo "applied $patch to $target"
  done
}

# Stage folders of their own, so that runs side by side never share one
stages=()
cleanup() {
  local stage
  for stage in "${stages[@]}"; do
    rm -rf "$stage"
  done
}
trap cleanup EXIT

base=$(mktemp -d "$root"/stage.XXXXXX)
stages+=("$base")
cp -r rtl tb "$base"/
cp designs/dsc_slice.json "$base"/dsc_slice.json
cp design.json "$base"/dsc_top.json

final=$(mktemp -d "$root"/stage.XXXXXX)
stages+=("$final")
cp -r rtl tb "$final"/
cp designs/dsc_slice.json "$final"/dsc_slice.json
cp design.json "$final"/dsc_top.json

# Base 1.1
apply_patches "$base" eco/release_1_1/base/*.patch || exit 1

# Final 1.1, on the final revision of release 1.0
apply_patches "$final" eco/*.patch || exit 1
apply_patches "$final" eco/release_1_1/final/*.patch || exit 1

# Design descriptions
# Sources move to the copy, bench data to the 1.1 case folders, and every
# bench run names its folder with +cases. Lines of bench_runs.txt (slice
# bench) and top_bench_runs.txt (top bench) are added to release 1.0's runs.
# The bench takes twelve runs at most, so a line whose +test names a list
# (+test=a,b) replaces each run of release 1.0 that is just one of its tests.
describe() {
  python3 - "$@" <<'EOF'
import json
import sys

path, source_from, source_to, cases_from, cases_to, extra = sys.argv[1:]
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    if not source_from and name.startswith(("rtl/", "tb/")):
        return source_to + "/" + name
    if source_from and name.startswith(source_from + "/"):
        return source_to + name[len(source_from):]
    return name


def with_cases(line):
    words = line.split()
    words = [("+cases=" + cases_to) if word == "+cases=" + cases_from else word
             for word in words]
    if not any(word.startswith("+cases=") for word in words):
        words.insert(0, "+cases=" + cases_to)
    return " ".join(words)


bench = design["bench"]
design["files"] = [moved(name) for name in design["files"]]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [cases_to if name == cases_from else name for name in bench["data"]]
runs = [with_cases(line) for line in bench["plusargs"]]
try:
    with open(extra) as handle:
        lines = [line.strip() for line in handle]
except FileNotFoundError:
    lines = []
for line in lines:
    if line and not line.startswith("#"):
        line = with_cases(line)
        if line in runs:
            sys.exit(f"{extra}: {line} is already a bench run")
        tests = [word[len("+test="):].split(",") for word in line.split()
                 if word.startswith("+test=")]
        if tests:
            absorbed = {with_cases("+test=" + name) for name in tests[0]}
            runs = [run for run in runs if run not in absorbed]
        runs.append(line)
bench["plusargs"] = runs
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
}

describe "$base"/dsc_slice.json "" build/r1_1/base \
  tests/cases/slice tests/cases/slice_1_1 eco/release_1_1/base/bench_runs.txt
describe "$base"/dsc_top.json "" build/r1_1/base \
  tests/cases/top tests/cases/top_1_1 eco/release_1_1/base/top_bench_runs.txt
describe "$final"/dsc_slice.json build/final build/r1_1/final \
  tests/cases/final tests/cases/final_1_1 eco/release_1_1/final/bench_runs.txt
describe "$final"/dsc_top.json build/final build/r1_1/final \
  tests/cases/top_final tests/cases/top_final_1_1 eco/release_1_1/final/top_bench_runs.txt

# Copies in place
# A copy equal to the one in place is dropped, so that a run that reads
# the copy (a sign-off, say) never sees it removed and written again.
items=(rtl tb dsc_slice.json dsc_top.json)
for revision in base final; do
  if [ $revision = base ]; then
    stage=$base
  else
    stage=$final
  fi
  out=$root/$revision
  mkdir -p "$out"
  same=1
  for item in "${items[@]}"; do
    if ! diff -r -q "$stage/$item" "$out/$item" > /dev/null 2>&1; then
      same=0
    fi
  done
  if [ "$same" = 1 ]; then
    echo "$revision 1.1 in $out is up to date"
  else
    for item in "${items[@]}"; do
      rm -rf "${out:?}/$item"
      mv "$stage/$item" "$out/"
    done
  fi
  echo "$revision 1.1 in $out, described by $out/dsc_slice.json and $out/dsc_top.json"
done
