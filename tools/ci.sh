#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run at every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# Make exports its level settings; each step names its own.
unset LEVEL BUILD_DIR RTL_FILES ABSTRACT_SOURCE

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "==== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

jobs=${CI_JOBS:-8}
out=build/ci

# Function at both levels
step slice-function signoff run signoff/dsc_slice.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out $out/slice_function
step top-function signoff run signoff/dsc_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out $out/top_function
step loop-bound python3 tools/check_loop_bound.py

# Final revision: the patches of eco/ on a copy, its bench against the final
# model, and the model's bit-off symbols against the base model's, which
# must also refuse the altered copy beside them
final_bit_off() {
  local cases=tests/cases/final/workload_off
  python3 tools/check_bit_off.py $cases/base.hex $cases/symbols.hex || return 1
  if python3 tools/check_bit_off.py $cases/base.hex $cases/altered.hex; then
    echo "check_bit_off.py passed the altered copy"
    return 1
  fi
}
step final-rtl tools/final_rtl.sh
step final-function signoff run signoff/dsc_slice_final.toml --only lock,design,bench -j "$jobs" --out $out/final_function
step final-bit-off final_bit_off
step final-top-function signoff run signoff/dsc_top_final.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out $out/final_top_function

# Top cases of both revisions written again by the generator and compared
# with the committed ones
step top-cases python3 model/gen_top_cases.py --check
step final-top-cases python3 model/gen_top_cases.py --revision final --check

# Slice through placement, floorplan and scan targets. The global placement
# stage fails on unconstrained endpoints, unmatched constraints, illegal
# macros and open supplies.
step slice-place make place LEVEL=dsc_slice BUILD_DIR=build/dsc_slice
step slice-floorplan python3 tools/check_floorplan.py --level dsc_slice
step slice-vt-share python3 tools/vt_share.py build/dsc_slice/1_synth.v
step slice-early signoff run signoff/dsc_slice.toml --early build/dsc_slice/4_place.odb --out $out/slice_early

# Timing views: early arcs added to a hand-written model, and the model as
# written, with its single late arc, refused
step view-arcs tools/view_arcs_test.sh

# Top bump pads against the grid settings
step top-bumps python3 tools/bump_sources.py --check

# Top constraints on its synthesized netlist
step top-synth make synth LEVEL=dsc_top BUILD_DIR=build/dsc_top
step top-vt-share python3 tools/vt_share.py build/dsc_top/1_synth.v
step top-early signoff run signoff/dsc_top.toml --early build/dsc_top/1_synth.v --out $out/top_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
