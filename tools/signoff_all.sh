#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels to GDS, sign-off and own checks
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
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

jobs=${SIGNOFF_JOBS:-8}

# Slice to GDS through its ECO stage, its views, then the top on them
step slice-gds make eco-gds LEVEL=dsc_slice BUILD_DIR=build/dsc_slice NUM_THREADS="$jobs"
step slice-views make abstract LEVEL=dsc_slice BUILD_DIR=build/dsc_slice
step top-gds make eco-gds LEVEL=dsc_top BUILD_DIR=build/dsc_top NUM_THREADS="$jobs"

# Final revision's slice, placed and routed in the base slice's floorplan
step final-slice-gds make final-slice NUM_THREADS="$jobs"

# Sign-off command, slice first so that the top's levels check finds it
step slice-signoff signoff run signoff/dsc_slice.toml -j "$jobs" --out build/signoff/dsc_slice
step top-signoff signoff run signoff/dsc_top.toml -j "$jobs" --out build/signoff/dsc_top
step final-slice-signoff signoff run signoff/dsc_slice_final.toml -j "$jobs" --out build/signoff/dsc_slice_final

# Own checks
step loop-bound python3 tools/check_loop_bound.py
step four-state python3 tools/check_four_state.py
step slice-scan-shift python3 tools/check_scan_shift.py --level dsc_slice
step top-scan-shift python3 tools/check_scan_shift.py --level dsc_top
step slice-vt-share python3 tools/vt_share.py build/dsc_slice/7_eco.odb
step top-vt-share python3 tools/vt_share.py build/dsc_top/7_eco.odb
step final-slice-floorplan python3 tools/check_floorplan.py --level dsc_slice --revision final
step final-slice-vt-share python3 tools/vt_share.py build/final/dsc_slice/7_eco.odb
step flat-timing python3 tools/check_flat_timing.py
step ir-pin-ends python3 tools/check_ir_pin_ends.py
step ir-total python3 tools/check_ir_total.py

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
