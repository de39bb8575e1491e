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
# Release 1.1 is built on those release 1.0 layouts, in five more branches:
#   slice 1.1    one for each revision: its slice through the ECO stage once
#                its 1.0 netlist and the base floorplan exist (where the
#                netlists do not pair, the stage implements the slice again
#                and needs no 1.0 layout), the record once its 1.0 slice is
#                built, then its views; the base revision's at nice 10, as
#                it is off the longest path
#   checks 1.1   both 1.1 slices' sign-off and the slice level's checks of
#                release 1.1, once both sets of views are written
#   top 1.1      one for each revision: its 1.1 top once the 1.0 top and
#                its 1.1 slice are built, its sign-off once its slice's has
#                run, and its own checks; the final branch also writes the
#                hand-off views of release 1.1
# SIGNOFF_1_0=0 leaves out the sign-off, the own checks and the hand-off of
# the release 1.0 levels, which are then only built as the ECO's start, and
# lists each step left out.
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

# A release 1.0 sign-off or check, left out under SIGNOFF_1_0=0
signoff_1_0=${SIGNOFF_1_0:-1}
step_1_0() {
  if [ "$signoff_1_0" = 0 ]; then
    echo "skip $1 (SIGNOFF_1_0=0)" >> "$dir/results"
    echo "==== $(date -u +%H:%M:%S) $1 left out (SIGNOFF_1_0=0)"
    touch "$dir/done/$1"
    return 0
  fi
  step "$@"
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
    step_1_0 top-scan-shift python3 tools/check_scan_shift.py --level dsc_top
    step_1_0 top-vt-share python3 tools/vt_share.py build/dsc_top/7_eco.odb
  } &
  # the slice's sign-off first, so that the top's levels check finds it
  after slice-signoff
  step_1_0 top-signoff signoff run signoff/dsc_top.toml -j "$top_jobs" "${release[@]}" --out build/signoff/dsc_top
  step_1_0 flat-timing python3 tools/check_flat_timing.py
  step_1_0 ir-pin-ends python3 tools/check_ir_pin_ends.py
  step_1_0 ir-total python3 tools/check_ir_total.py
  wait
}

final_slice() {
  local final=build/final
  step final-slice-synth make final-slice-synth
  step final-slice-gds make final-slice
  step final-slice-views make abstract LEVEL=dsc_slice REVISION=final BUILD_DIR=$final/dsc_slice \
    VIEWS_DIR=$final/views
  after slice-gds
  step_1_0 slice-signoff signoff run signoff/dsc_slice.toml -j "$slice_jobs" "${release[@]}" --out build/signoff/dsc_slice
  step_1_0 final-slice-signoff signoff run signoff/dsc_slice_final.toml -j "$slice_jobs" "${release[@]}" \
    --out build/signoff/dsc_slice_final
  step_1_0 loop-bound python3 tools/check_loop_bound.py
  step_1_0 four-state python3 tools/check_four_state.py
  step_1_0 slice-scan-shift python3 tools/check_scan_shift.py --level dsc_slice
  step_1_0 slice-vt-share python3 tools/vt_share.py build/dsc_slice/7_eco.odb
  step_1_0 final-slice-floorplan python3 tools/check_floorplan.py --level dsc_slice --revision final
  step_1_0 final-slice-vt-share python3 tools/vt_share.py $final/dsc_slice/7_eco.odb
  step_1_0 final-loop-bound python3 tools/check_loop_bound.py --design $final/dsc_slice_final.json \
    --build build/checks/loop_bound_final
  step_1_0 final-slice-scan-shift python3 tools/check_scan_shift.py --level dsc_slice \
    --odb $final/dsc_slice/7_eco.odb --chains $final/dsc_slice/scan_chains.txt \
    --build build/checks/scan_shift/dsc_slice_final
  step_1_0 final-bit-off-netlist python3 tools/check_bit_off_netlist.py --self-test
}

final_top() {
  local final=build/final
  after top-gds final-slice-gds
  step final-top-gds make final-top
  # checks of the database alone and the hand-off views of both revisions,
  # all four levels being built by now, beside the sign-off
  {
    step_1_0 final-top-scan-shift python3 tools/check_scan_shift.py --level dsc_top \
      --odb $final/dsc_top/7_eco.odb --chains $final/dsc_top/scan_chains.txt \
      --slice-odb $final/dsc_slice/7_eco.odb --slice-chains $final/dsc_slice/scan_chains.txt \
      --build build/checks/scan_shift/dsc_top_final
    step_1_0 final-top-vt-share python3 tools/vt_share.py $final/dsc_top/7_eco.odb
  } &
  step_1_0 handoff make handoff &
  after final-slice-signoff
  step_1_0 final-top-signoff signoff run signoff/dsc_top_final.toml -j "$top_jobs" "${release[@]}" \
    --out build/signoff/dsc_top_final
  step_1_0 final-flat-timing python3 tools/check_flat_timing.py --top-out build/signoff/dsc_top_final \
    --slice-out build/signoff/dsc_slice_final --build build/checks/flat_timing_final
  step_1_0 final-ir-pin-ends python3 tools/check_ir_pin_ends.py --top-out build/signoff/dsc_top_final \
    --odb build/signoff/dsc_top_final/layout/final.odb --slice-out build/signoff/dsc_slice_final \
    --run "$PWD"/build/checks/ir_pin_ends_final
  step_1_0 final-ir-total python3 tools/check_ir_total.py --top-report build/signoff/dsc_top_final/report.json \
    --slice-report build/signoff/dsc_slice_final/report.json --pin-ends build/checks/ir_pin_ends_final/pin_ends.json
  wait
}

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

slice_1_1() {
  step slice-1-1-eco nice -n 10 make slice-eco-1.1
  after slice-gds
  step slice-1-1-gds nice -n 10 make slice-1.1
  step slice-1-1-views make slice-views-1.1
}

final_slice_1_1() {
  after final-slice-synth
  step final-slice-1-1-eco make final-slice-eco-1.1
  after final-slice-gds
  step final-slice-1-1-gds make final-slice-1.1
  step final-slice-1-1-views make final-slice-views-1.1
}

# check_four_state.py reads the design descriptions at fixed places under
# its root, so each 1.1 revision is checked from a root of links to this
# checkout that holds the release's own descriptions.
four_state_1_1() {
  local revision=$1 work=$2
  rm -rf "$work/root"
  mkdir -p "$work/root/designs"
  ln -s "$PWD/build" "$work/root/build"
  ln -s "$PWD/tests" "$work/root/tests"
  cp build/r1_1/$revision/dsc_slice.json "$work/root/designs/dsc_slice.json"
  cp build/r1_1/$revision/dsc_top.json "$work/root/design.json"
  python3 tools/check_four_state.py --root "$work/root" --build "$PWD/$work"
}

checks_1_1() {
  local r11=build/r1_1
  after slice-1-1-views final-slice-1-1-views
  step slice-1-1-signoff signoff run signoff/dsc_slice_1_1.toml -j "$slice_jobs" "${release[@]}" \
    --out build/signoff/dsc_slice_1_1
  step final-slice-1-1-signoff signoff run signoff/dsc_slice_final_1_1.toml -j "$slice_jobs" "${release[@]}" \
    --out build/signoff/dsc_slice_final_1_1
  step loop-bound-1-1 python3 tools/check_loop_bound.py --design $r11/base/dsc_slice.json \
    --build build/checks/loop_bound_1_1
  step final-loop-bound-1-1 python3 tools/check_loop_bound.py --design $r11/final/dsc_slice.json \
    --build build/checks/loop_bound_final_1_1
  step four-state-1-1 four_state_1_1 base build/checks/four_state_1_1
  step final-four-state-1-1 four_state_1_1 final build/checks/four_state_final_1_1
  step slice-1-1-scan-shift python3 tools/check_scan_shift.py --level dsc_slice \
    --odb $r11/dsc_slice/7_eco.odb --chains $r11/dsc_slice/scan_chains.txt \
    --build build/checks/scan_shift/dsc_slice_1_1
  step final-slice-1-1-scan-shift python3 tools/check_scan_shift.py --level dsc_slice \
    --odb $r11/final/dsc_slice/7_eco.odb --chains $r11/final/dsc_slice/scan_chains.txt \
    --build build/checks/scan_shift/dsc_slice_final_1_1
  step slice-1-1-vt-share python3 tools/vt_share.py $r11/dsc_slice/7_eco.odb
  step final-slice-1-1-vt-share python3 tools/vt_share.py $r11/final/dsc_slice/7_eco.odb
  step bit-off-netlist-1-1 python3 tools/check_bit_off_netlist.py --release 1.1 \
    --base-odb $r11/dsc_slice/7_eco.odb --final-odb $r11/final/dsc_slice/7_eco.odb --self-test \
    --build build/checks/bit_off_netlist_1_1
}

# One revision's 1.1 top, with the prefix of its step names, the suffix of
# its sign-off names, its top and slice build folders and its make target
top_1_1() {
  local prefix=$1 suffix=$2 top=$3 slice=$4 target=$5
  after top-gds "${prefix}slice-1-1-views"
  step "${prefix}top-1-1-gds" make "$target"
  {
    step "${prefix}top-1-1-scan-shift" python3 tools/check_scan_shift.py --level dsc_top \
      --odb $top/7_eco.odb --chains $top/scan_chains.txt \
      --slice-odb $slice/7_eco.odb --slice-chains $slice/scan_chains.txt \
      --build build/checks/scan_shift/dsc_top$suffix
    step "${prefix}top-1-1-vt-share" python3 tools/vt_share.py $top/7_eco.odb
  } &
  after "${prefix}slice-1-1-signoff"
  step "${prefix}top-1-1-signoff" signoff run signoff/dsc_top$suffix.toml -j "$top_jobs" "${release[@]}" \
    --out build/signoff/dsc_top$suffix
  step "${prefix}flat-timing-1-1" python3 tools/check_flat_timing.py --top-out build/signoff/dsc_top$suffix \
    --slice-out build/signoff/dsc_slice$suffix --build build/checks/flat_timing$suffix
  step "${prefix}ir-pin-ends-1-1" python3 tools/check_ir_pin_ends.py --top-out build/signoff/dsc_top$suffix \
    --odb build/signoff/dsc_top$suffix/layout/final.odb --slice-out build/signoff/dsc_slice$suffix \
    --run "$PWD"/build/checks/ir_pin_ends$suffix
  step "${prefix}ir-total-1-1" python3 tools/check_ir_total.py --top-report build/signoff/dsc_top$suffix/report.json \
    --slice-report build/signoff/dsc_slice$suffix/report.json \
    --pin-ends build/checks/ir_pin_ends$suffix/pin_ends.json
  wait
}

final_top_1_1() {
  top_1_1 final- _final_1_1 build/r1_1/final/dsc_top build/r1_1/final/dsc_slice final-top-1.1 &
  after top-1-1-gds final-top-1-1-gds
  step handoff-1-1 make handoff-1.1
  wait
}

base_slice &
base_top &
final_slice &
final_top &
slice_1_1 &
final_slice_1_1 &
checks_1_1 &
top_1_1 "" _1_1 build/r1_1/dsc_top build/r1_1/dsc_slice top-1.1 &
final_top_1_1 &
wait

# 33 steps of release 1.0 and 32 of release 1.1
passed=$(grep -c '^pass ' "$dir/results")
failed=$(grep -c '^fail ' "$dir/results")
skipped=$(grep -c '^skip ' "$dir/results")
grep '^fail ' "$dir/results" | sed 's/^fail /failed: /'
echo "$passed passed, $failed failed, $skipped left out"
[ "$failed" -eq 0 ] && [ $((passed + skipped)) -eq 65 ]
