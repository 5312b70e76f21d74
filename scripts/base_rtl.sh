#!/usr/bin/env bash
# The base RTL: rtl/ with the change patch reversed, checked against release 1.3's checksums
set -euo pipefail
patch_file=$(readlink -f "$1")
sums=$(readlink -f "$2")
target=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl "$work/rtl"
(cd "$work" && patch --quiet --reverse --strip=1 --no-backup-if-mismatch < "$patch_file") ||
    { echo "the change patch does not reverse on rtl/"; exit 1; }
(cd "$work" && sha256sum --check --quiet "$sums") || { echo "rtl/ with the patch reversed differs from release 1.3's RTL"; exit 1; }

# Unchanged files keep their dates
mkdir -p "$target"
for file in "$work"/rtl/*.sv; do
    name=$(basename "$file")
    cmp -s "$file" "$target/$name" || cp "$file" "$target/$name"
done
