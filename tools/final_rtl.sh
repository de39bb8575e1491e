#!/usr/bin/env bash
# ============================================================================
# final_rtl.sh : final revision's RTL and bench patched into a copy
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/final
stage=$out/stage

rm -rf "$stage" "$out"/rtl "$out"/tb "$out"/dsc_slice_final.json "$out"/dsc_top_final.json
mkdir -p "$stage"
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

mv "$stage"/rtl "$stage"/tb "$stage"/dsc_slice_final.json "$stage"/dsc_top_final.json "$out"/
rmdir "$stage"
echo "final revision in $out, described by $out/dsc_slice_final.json and $out/dsc_top_final.json"
