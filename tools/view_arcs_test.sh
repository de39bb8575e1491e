#!/usr/bin/env bash
# ============================================================================
# view_arcs_test.sh : view_arcs.py on the hand-written model
# ============================================================================
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/view_arcs
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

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
echo "view_arcs_test: PASS"
