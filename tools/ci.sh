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

# Function at both levels. Release 1.0's RTL is frozen, so coverage and
# mutants run on release 1.1 only, to keep CI short.
step slice-function signoff run signoff/dsc_slice.toml --only lock,design,bench -j "$jobs" --out $out/slice_function
step top-function signoff run signoff/dsc_top.toml --only lock,design,bench -j "$jobs" --out $out/top_function
step loop-bound python3 tools/check_loop_bound.py
step route-drc python3 tools/check_route_drc.py --self-test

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
step final-top-function signoff run signoff/dsc_top_final.toml --only lock,design,bench -j "$jobs" \
  --out $out/final_top_function

# Cases of both revisions written again by the generators and compared
# with the committed ones
step slice-cases python3 model/gen_slice_cases.py --check
step final-cases python3 model/gen_final_cases.py --check
step top-cases python3 model/gen_top_cases.py --check
step final-top-cases python3 model/gen_top_cases.py --revision final --check

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

# Both revisions with the patches of eco/release_1_1 on copies, each with
# its own bench, coverage and mutants
step release-rtl tools/release_rtl.sh
step slice-function-1-1 signoff run signoff/dsc_slice_1_1.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out $out/slice_function_1_1
step final-function-1-1 signoff run signoff/dsc_slice_final_1_1.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out $out/final_function_1_1
step top-function-1-1 signoff run signoff/dsc_top_1_1.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out $out/top_function_1_1
step final-top-function-1-1 signoff run signoff/dsc_top_final_1_1.toml --only lock,design,bench,coverage,mutants \
  -j "$jobs" --out $out/final_top_function_1_1

# DROPS writes meeting one or two drops, on both register blocks, and the
# bench refusing a block that loads 1 for two
step drops-write python3 tools/check_drops_write.py --self-test

# Chip writer's mode invariant of both revisions
step writer-mode python3 tools/check_writer_mode.py --self-test

# The function stage's pairing test, which decides between patching the
# 1.0 layout and implementing the slice again: a pair of netlists that
# pairs, and one with a register renamed, which must be refused
eco_pair() {
  python3 tools/eco_diff.py pair tests/cases/eco_diff/old.v tests/cases/eco_diff/new.v || return 1
  if python3 tools/eco_diff.py pair tests/cases/eco_diff/old.v tests/cases/eco_diff/renamed.v; then
    echo "eco_diff pair accepted a renamed register"
    return 1
  fi
  echo "eco_diff pair refused the renamed register, as it must"
}
step eco-pair eco_pair

# Bit-off symbols of release 1.1: the final model's against the base
# model's, and the final bench's workload_off run on the RTL of both
# revisions against each other and the base model. The base RTL fails
# only the ID read, whose REVISION is 1 where the final bench expects 2.
bit_off_rtl() {
  local cases=tests/cases/final_1_1/workload_off
  local work=$out/bit_off_rtl_1_1
  local revision files
  rm -rf $work
  mkdir -p $work
  for revision in base final; do
    files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
      build/r1_1/$revision/dsc_slice.json) || return 1
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $work/$revision \
      --top-module dsc_slice_tb -o bench tests/four_state/icg_model.v \
      tests/four_state/fakeram_256x64.v $files build/r1_1/final/tb/dsc_slice_tb.sv \
      > $work/$revision.build.log 2>&1 || { tail -20 $work/$revision.build.log; return 1; }
    $work/$revision/bench +cases=tests/cases/final_1_1 +test=workload_off +trace +keep_going \
      > $work/$revision.log 2>&1 || return 1
    awk '$1 == "SYMBOL" {print $5, $6, $7}' $work/$revision.log > $work/$revision.hex
  done
  grep -q "^BENCH PASS$" $work/final.log || { echo "final RTL fails its bench"; return 1; }
  if grep "^BENCH FAIL" $work/base.log | grep -v -e "register 0f reads 00010104, expected 00010204" \
       -e "BENCH FAIL 1 errors"; then
    echo "base RTL fails more than the ID read"
    return 1
  fi
  python3 tools/check_bit_off.py $cases/base.hex $cases/symbols.hex || return 1
  python3 tools/check_bit_off.py $work/base.hex $work/final.hex || return 1
  python3 tools/check_bit_off.py $cases/base.hex $work/base.hex || return 1
  if python3 tools/check_bit_off.py $cases/base.hex $cases/altered.hex; then
    echo "check_bit_off.py passed the altered copy"
    return 1
  fi
  if python3 tools/check_bit_off.py tests/cases/final/workload_off/base.hex $work/base.hex; then
    echo "release 1.1 RTL gave the symbols of release 1.0"
    return 1
  fi
}
step bit-off-1-1 bit_off_rtl

# Cases of release 1.1, with those of the review findings
step slice-cases-1-1 python3 model/gen_slice_cases.py --release 1.1 --check
step final-cases-1-1 python3 model/gen_final_cases.py --release 1.1 --check
step top-cases-1-1 python3 model/gen_top_cases.py --release 1.1 --check
step final-top-cases-1-1 python3 model/gen_top_cases.py --revision final --release 1.1 --check
step review-cases-1-1 python3 model/gen_review_cases.py --check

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
