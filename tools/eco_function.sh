#!/usr/bin/env bash
# ============================================================================
# eco_function.sh : a slice's functional ECO, or its re-implementation
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

: "${BUILD_DIR:?}" "${TOP_START:?}" "${ECO_FLOORPLAN:?}" "${OPENROAD_RUN:?}"
python=${PYTHON:-python3}
logs=$BUILD_DIR/logs
reports=$BUILD_DIR/reports
fallback_note=$reports/6_function_fallback.txt
mkdir -p "$logs" "$reports"
rm -f "$fallback_note" "$reports/6_function_changes.txt" "$BUILD_DIR/6_function.eco"

stage() {
  local log=$1
  shift
  echo "eco: $* > $log"
  $OPENROAD_RUN "$@" > "$log" 2>&1
}

# ----------------------------------------------------------------------------
# Re-implementation from the 1.0 floorplan
# ----------------------------------------------------------------------------

# The stages of the final revision, which was built on the base's
# floorplan and power grid: floorplan_final.tcl reads them from
# ECO_FLOORPLAN and writes nothing back.
reimplement() {
  {
    echo "The slice was implemented again from $ECO_FLOORPLAN/3_pdn.odb, because $1"
    echo "$2" | sed 's/^/  /'
  } > "$fallback_note"
  cat "$fallback_note"
  BASE_DIR=$ECO_FLOORPLAN stage "$logs/3_floorplan.log" flow/scripts/floorplan_final.tcl || return 1
  stage "$logs/4_gpl.log"    flow/scripts/gpl.tcl         || return 1
  stage "$logs/4_place.log"  flow/scripts/place.tcl       || return 1
  stage "$logs/5_cts.log"    flow/scripts/cts_final.tcl   || return 1
  stage "$logs/6_grt.log"    flow/scripts/grt_final.tcl   || return 1
  stage "$logs/6_route.log"  flow/scripts/route.tcl       || return 1
  stage "$logs/6_extract.log" flow/scripts/extract.tcl    || return 1
  stage "$logs/6_final.log"  flow/scripts/final_dsc_slice.tcl || return 1
  return 0
}

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

patched=0
if $python tools/eco_diff.py patch "$TOP_START/1_synth.v" "$BUILD_DIR/1_synth.v" \
     --def "$TOP_START/7_eco.def" --out "$BUILD_DIR/6_function.eco" \
     --report "$reports/6_function_diff.json" > "$logs/6_function_diff.log" 2>&1; then
  grep '^eco_diff: patch\|^eco_diff: [0-9]' "$logs/6_function_diff.log"
  if ECO_PATCH=$BUILD_DIR/6_function.eco stage "$logs/6_function.log" flow/scripts/eco_function.tcl; then
    patched=1
  else
    reason="the patched database did not route or check clean (logs/6_function.log):"
    detail=$(grep -E '^(Error|\[ERROR|eco: )' "$logs/6_function.log" | tail -3)
  fi
else
  reason="the netlists could not be compared or matched (logs/6_function_diff.log):"
  detail=$(grep -E 'FAIL|Error' "$logs/6_function_diff.log" | tail -3)
fi

if [ "$patched" = 0 ]; then
  reimplement "$reason" "$detail" || { echo "eco: the re-implementation failed"; exit 1; }
fi

# Extraction in a session of its own, as for every final database
stage "$logs/6_final_extract.log" flow/scripts/eco_extract.tcl || { tail -20 "$logs/6_final_extract.log"; exit 1; }
