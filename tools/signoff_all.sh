#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels of both revisions to GDS, sign-off and own checks
# ============================================================================
# Four branches run side by side after the base slice's floorplan and power
# grid, which the final slice starts from:
#   base slice   the base slice to GDS and its views
#   final slice  the final slice to GDS and its views, the sign-off of both
#                slices, then the checks of the slice level and of the final
#                RTL
#   base top     the top placed once the base slice's views are written,
#                then to GDS once the final slice's are too (its repair
#                stages time it with both revisions' slices), its sign-off
#                once the slice's has passed, then its own checks
#   final top    once the base top and the final slice are built: the top
#                with final slices to GDS, its sign-off and its own checks,
#                and the hand-off views of both revisions beside them
# Each step writes its log to build/signoff_all/NAME.log and its result to
# build/signoff_all/results. A step runs even where one before it failed,
# and fails in turn on what is missing. The script fails when a step fails.
set -u
cd "$(dirname "$0")/.."

# Make exports its level settings; each step names its own. The Makefile
# pins each build's thread count.
unset LEVEL BUILD_DIR RTL_FILES ABSTRACT_SOURCE NUM_THREADS

dir=build/signoff_all
rm -rf "$dir"
mkdir -p "$dir/done"
: > "$dir/results"

step() {
  local name=$1
  shift
  echo "==== $(date -u +%H:%M:%S) $name: $*"
  if "$@" > "$dir/$name.log" 2>&1; then
    echo "pass $name" >> "$dir/results"
    echo "==== $(date -u +%H:%M:%S) $name passed"
  else
    echo "fail $name" >> "$dir/results"
    echo "==== $(date -u +%H:%M:%S) $name FAILED (tail of $dir/$name.log)"
    tail -5 "$dir/$name.log"
  fi
  touch "$dir/done/$name"
}

after() {
  local name
  for name in "$@"; do
    while [ ! -f "$dir/done/$name" ]; do
      sleep 20
    done
  done
}

# Sign-off parallelism per run, two or three runs side by side
top_jobs=${SIGNOFF_JOBS:-6}
slice_jobs=4

# SIGNOFF_RELEASE=1 makes each sign-off a release run (--release: every
# check, nothing pending), as a release needs.
release=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  release=(--release)
fi

# The base slice's power grid first: the final slice's floorplan reads it,
# and two makes must not build it side by side.
step slice-pdn make pdn LEVEL=dsc_slice BUILD_DIR=build/dsc_slice

# Slice to GDS through its ECO stage, and its views
base_slice() {
  step slice-gds make eco-gds LEVEL=dsc_slice BUILD_DIR=build/dsc_slice
  step slice-views make abstract LEVEL=dsc_slice BUILD_DIR=build/dsc_slice
}

base_top() {
  after slice-views
  step top-place make place LEVEL=dsc_top BUILD_DIR=build/dsc_top
  after final-slice-views
  step top-gds make eco-gds LEVEL=dsc_top BUILD_DIR=build/dsc_top
  # checks of the database alone, beside the sign-off
  {
    step top-scan-shift python3 tools/check_scan_shift.py --level dsc_top
    step top-vt-share python3 tools/vt_share.py build/dsc_top/7_eco.odb
  } &
  # the slice's sign-off first, so that the top's levels check finds it
  after slice-signoff
  step top-signoff signoff run signoff/dsc_top.toml -j "$top_jobs" "${release[@]}" --out build/signoff/dsc_top
  step flat-timing python3 tools/check_flat_timing.py
  step ir-pin-ends python3 tools/check_ir_pin_ends.py
  step ir-total python3 tools/check_ir_total.py
  wait
}

final_slice() {
  local final=build/final
  step final-slice-gds make final-slice
  step final-slice-views make abstract LEVEL=dsc_slice REVISION=final BUILD_DIR=$final/dsc_slice \
    VIEWS_DIR=$final/views
  after slice-gds
  step slice-signoff signoff run signoff/dsc_slice.toml -j "$slice_jobs" "${release[@]}" --out build/signoff/dsc_slice
  step final-slice-signoff signoff run signoff/dsc_slice_final.toml -j "$slice_jobs" "${release[@]}" \
    --out build/signoff/dsc_slice_final
  step loop-bound python3 tools/check_loop_bound.py
  step four-state python3 tools/check_four_state.py
  step slice-scan-shift python3 tools/check_scan_shift.py --level dsc_slice
  step slice-vt-share python3 tools/vt_share.py build/dsc_slice/7_eco.odb
  step final-slice-floorplan python3 tools/check_floorplan.py --level dsc_slice --revision final
  step final-slice-vt-share python3 tools/vt_share.py $final/dsc_slice/7_eco.odb
  step final-loop-bound python3 tools/check_loop_bound.py --design $final/dsc_slice_final.json \
    --build build/checks/loop_bound_final
  step final-slice-scan-shift python3 tools/check_scan_shift.py --level dsc_slice \
    --odb $final/dsc_slice/7_eco.odb --chains $final/dsc_slice/scan_chains.txt \
    --build build/checks/scan_shift/dsc_slice_final
  step final-bit-off-netlist python3 tools/check_bit_off_netlist.py --self-test
}

final_top() {
  local final=build/final
  after top-gds final-slice-gds
  step final-top-gds make final-top
  # checks of the database alone and the hand-off views of both revisions,
  # all four levels being built by now, beside the sign-off
  {
    step final-top-scan-shift python3 tools/check_scan_shift.py --level dsc_top \
      --odb $final/dsc_top/7_eco.odb --chains $final/dsc_top/scan_chains.txt \
      --slice-odb $final/dsc_slice/7_eco.odb --slice-chains $final/dsc_slice/scan_chains.txt \
      --build build/checks/scan_shift/dsc_top_final
    step final-top-vt-share python3 tools/vt_share.py $final/dsc_top/7_eco.odb
  } &
  step handoff make handoff &
  after final-slice-signoff
  step final-top-signoff signoff run signoff/dsc_top_final.toml -j "$top_jobs" "${release[@]}" \
    --out build/signoff/dsc_top_final
  step final-flat-timing python3 tools/check_flat_timing.py --top-out build/signoff/dsc_top_final \
    --slice-out build/signoff/dsc_slice_final --build build/checks/flat_timing_final
  step final-ir-pin-ends python3 tools/check_ir_pin_ends.py --top-out build/signoff/dsc_top_final \
    --odb build/signoff/dsc_top_final/layout/final.odb --slice-out build/signoff/dsc_slice_final \
    --run "$PWD"/build/checks/ir_pin_ends_final
  step final-ir-total python3 tools/check_ir_total.py --top-report build/signoff/dsc_top_final/report.json \
    --slice-report build/signoff/dsc_slice_final/report.json --pin-ends build/checks/ir_pin_ends_final/pin_ends.json
  wait
}

base_slice &
base_top &
final_slice &
final_top &
wait

passed=$(grep -c '^pass ' "$dir/results")
failed=$(grep -c '^fail ' "$dir/results")
grep '^fail ' "$dir/results" | sed 's/^fail /failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 32 ]
