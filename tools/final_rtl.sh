#!/usr/bin/env bash
# ============================================================================
# final_rtl.sh : final revision's RTL and bench patched into a copy
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/final
mkdir -p "$out"
# A stage folder of its own, so that runs side by side never share one.
stage=$(mktemp -d "$out"/stage.XXXXXX)
cp -r rtl tb "$stage"/
cp designs/dsc_slice.json "$stage"/dsc_slice_final.json
cp design.json "$stage"/dsc_top_final.json

# The design description is patched under its new name, every other file
# in place. A hunk that does not apply exactly fails the script.
for patch in eco/*.patch; do
  target=$(sed -n 's|^+++ b/||p' "$patch" | head -1)
  if [ "$target" = designs/dsc_slice.json ]; then
    place=("$stage"/dsc_slice_final.json)
  elif [ "$target" = design.json ]; then
    place=("$stage"/dsc_top_final.json)
  else
    place=(-p1 -d "$stage")
  fi
  if ! patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch --quiet \
       "${place[@]}" < "$patch"; then
    echo "FAIL $patch does not apply to $target"
    rm -rf "$stage"
    exit 1
  fi
  echo "applied $patch to $target"
done

# A copy equal to the one in place is dropped, so that a run that reads
# the copy (a sign-off, say) never sees it removed and written again.
items=(rtl tb dsc_slice_final.json dsc_top_final.json)
same=1
for item in "${items[@]}"; do
  if ! diff -r -q "$stage/$item" "$out/$item" > /dev/null 2>&1; then
    same=0
  fi
done
if [ "$same" = 1 ]; then
  rm -rf "$stage"
  echo "final revision in $out is up to date"
else
  for item in "${items[@]}"; do
    rm -rf "${out:?}/$item"
    mv "$stage/$item" "$out/"
  done
  rmdir "$stage"
fi
echo "final revision in $out, described by $out/dsc_slice_final.json and $out/dsc_top_final.json"
