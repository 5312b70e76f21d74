#!/usr/bin/env bash
# The changed RTL: release 1.3's RTL, checked against its checksums, with the change patch applied
set -euo pipefail
patch_file=$(readlink -f "$1")
sums=$(readlink -f "$2")
target=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl "$work/rtl"
(cd "$work" && sha256sum --check --quiet "$sums") || { echo "rtl/ differs from release 1.3's RTL"; exit 1; }
(cd "$work" && patch --quiet --strip=1 --no-backup-if-mismatch < "$patch_file")

# Unchanged files keep their dates
mkdir -p "$target"
for file in "$work"/rtl/*.sv; do
    name=$(basename "$file")
    cmp -s "$file" "$target/$name" || cp "$file" "$target/$name"
done
