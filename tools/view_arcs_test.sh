#!/usr/bin/env bash
# ============================================================================
# view_arcs_test.sh : view_arcs.py on the hand-written models
# ============================================================================
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/view_arcs
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# One clock
# ----------------------------------------------------------------------------

# The model as written gives q's latest arrival for hold too.
if python3 tools/view_arcs.py check $cases/block.lib $cases/block.ports.tsv > "$work/raw.txt"; then
  cat "$work/raw.txt"
  echo "view_arcs_test: the check passed a model without early arcs"
  exit 1
fi
grep -q "^q	early	rise	304.0	323.6	+19.6	FAIL" "$work/raw.txt" || {
  cat "$work/raw.txt"
  echo "view_arcs_test: the check failed, but not on q's early arrival"
  exit 1
}

# With the early twin, both sides agree.
python3 tools/view_arcs.py add $cases/block.lib $cases/block.ports.tsv --out "$work/block.lib" || exit 1
python3 tools/view_arcs.py check "$work/block.lib" $cases/block.ports.tsv || exit 1

# ----------------------------------------------------------------------------
# Two clocks
# ----------------------------------------------------------------------------

two_clocks=(--design $cases/two_clocks.json)

# Raw model: every output's early arrival on each of its clocks
if python3 tools/view_arcs.py check $cases/two_clocks.lib $cases/two_clocks.ports.tsv "${two_clocks[@]}" \
     > "$work/raw_two.txt"; then
  cat "$work/raw_two.txt"
  echo "view_arcs_test: the check passed a two-clock model without early arcs"
  exit 1
fi
for row in "q	early	clk	rise	304.0	323.6	+19.6	FAIL" \
           "r	early	hclk	fall	137.0	149.6	+12.6	FAIL" \
           "y	early	clk	rise	390.0	413.6	+23.6	FAIL" \
           "y	early	hclk	rise	250.0	263.6	+13.6	FAIL"; do
  grep -qF "$row" "$work/raw_two.txt" || {
    cat "$work/raw_two.txt"
    echo "view_arcs_test: the two-clock check did not fail on: $row"
    exit 1
  }
done
if [ "$(grep -c "	FAIL$" "$work/raw_two.txt")" -ne 8 ]; then
  cat "$work/raw_two.txt"
  echo "view_arcs_test: the two-clock check failed on more than the eight early arrivals"
  exit 1
fi

# Without periods for both clocks the check can't run
if python3 tools/view_arcs.py check $cases/two_clocks.lib $cases/two_clocks.ports.tsv > "$work/no_period.txt"; then
  echo "view_arcs_test: the two-clock check ran without periods"
  exit 1
fi
grep -q "no period for clock pins" "$work/no_period.txt" || {
  cat "$work/no_period.txt"
  exit 1
}

# Each twin holds on its own clock
python3 tools/view_arcs.py add $cases/two_clocks.lib $cases/two_clocks.ports.tsv "${two_clocks[@]}" \
  --out "$work/two_clocks.lib" || exit 1
for clock in clk hclk; do
  if [ "$(grep -c "when : \"$clock\"" "$work/two_clocks.lib")" -ne 2 ]; then
    echo "view_arcs_test: expected two twins on $clock"
    exit 1
  fi
done
python3 tools/view_arcs.py check "$work/two_clocks.lib" $cases/two_clocks.ports.tsv "${two_clocks[@]}" || exit 1
echo "view_arcs_test: PASS"
