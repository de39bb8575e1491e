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

# Final revision: its slice placed and routed in the base slice's floorplan,
# then the base's routed top with the final slices' views
step final-slice-gds make final-slice NUM_THREADS="$jobs"
step final-top-gds make final-top NUM_THREADS="$jobs"

# Sign-off command, slice first so that the top's levels check finds it
step slice-signoff signoff run signoff/dsc_slice.toml -j "$jobs" --out build/signoff/dsc_slice
step top-signoff signoff run signoff/dsc_top.toml -j "$jobs" --out build/signoff/dsc_top
step final-slice-signoff signoff run signoff/dsc_slice_final.toml -j "$jobs" --out build/signoff/dsc_slice_final
step final-top-signoff signoff run signoff/dsc_top_final.toml -j "$jobs" --out build/signoff/dsc_top_final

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

# Own checks of the final revision
final=build/final
step final-loop-bound python3 tools/check_loop_bound.py --design $final/dsc_slice_final.json \
  --build build/checks/loop_bound_final
step final-slice-scan-shift python3 tools/check_scan_shift.py --level dsc_slice \
  --odb $final/dsc_slice/7_eco.odb --chains $final/dsc_slice/scan_chains.txt \
  --build build/checks/scan_shift/dsc_slice_final
step final-top-scan-shift python3 tools/check_scan_shift.py --level dsc_top \
  --odb $final/dsc_top/7_eco.odb --chains $final/dsc_top/scan_chains.txt \
  --slice-odb $final/dsc_slice/7_eco.odb --slice-chains $final/dsc_slice/scan_chains.txt \
  --build build/checks/scan_shift/dsc_top_final
step final-top-vt-share python3 tools/vt_share.py $final/dsc_top/7_eco.odb
step final-flat-timing python3 tools/check_flat_timing.py --top-out build/signoff/dsc_top_final \
  --slice-out build/signoff/dsc_slice_final --build build/checks/flat_timing_final
step final-ir-pin-ends python3 tools/check_ir_pin_ends.py --top-out build/signoff/dsc_top_final \
  --odb build/signoff/dsc_top_final/layout/final.odb --slice-out build/signoff/dsc_slice_final \
  --run "$PWD"/build/checks/ir_pin_ends_final
step final-ir-total python3 tools/check_ir_total.py --top-report build/signoff/dsc_top_final/report.json \
  --slice-report build/signoff/dsc_slice_final/report.json --pin-ends build/checks/ir_pin_ends_final/pin_ends.json
step final-bit-off-netlist python3 tools/check_bit_off_netlist.py --self-test

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
