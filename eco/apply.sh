#!/usr/bin/env bash
# Usage: eco/apply.sh REV DEST
# Copies the frozen sources into DEST and applies eco/REV/*.patch to the copy,
# in name order. The frozen tree is never touched.
set -euo pipefail

rev="$1"
dest="$2"
patches=(eco/"$rev"/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "eco: no patches in eco/$rev" >&2
  exit 1
fi

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb model sim tests "$dest"/

for patch_file in "${patches[@]}"; do
  patch -p1 --no-backup-if-mismatch -s -d "$dest" < "$patch_file"
done
