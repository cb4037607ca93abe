#!/usr/bin/env bash
# usage: eco/apply.sh OUT_DIR [PATCH ...]
# Copies rtl/ to OUT_DIR/rtl and applies the named patches of eco/ (without .patch), both
# B-stepping changes by default, or none with the single name 'none'. The patches must apply
# without fuzz, so that a change to the base RTL is noticed.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: eco/apply.sh OUT_DIR [PATCH ...]" >&2
  exit 2
fi
out=$1
shift
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(b_rounding b_clamp_flag)
[ "${names[*]}" != none ] || names=()

mkdir -p "$out"
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"
for name in "${names[@]}"; do
  file=$root/eco/$name.patch
  [ -f "$file" ] || file=$root/eco/bad/$name.patch
  if [ ! -f "$file" ]; then
    echo "apply: no patch $name" >&2
    exit 1
  fi
  if ! patch -d "$out" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -s < "$file"; then
    echo "apply: $name.patch does not apply" >&2
    exit 1
  fi
done
echo "apply: $out/rtl with ${names[*]:-no patch}"
