#!/bin/bash
# Sources of a unit with one mutant patched in
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 PATCH FOLDER SOURCE..." >&2
    exit 2
fi
patch_file=$1
folder=$2
shift 2

# Take the file that the patch changes from its header.
target=$(sed -n 's|^--- a/||p' "$patch_file")
if [ -z "$target" ] || [ "$(echo "$target" | wc -l)" -ne 1 ]; then
    echo "FAIL: $patch_file must change exactly one file" >&2
    exit 1
fi

mkdir -p "$folder/src"
patched=""
: > "$folder/rtl.f"
for source in "$@"; do
    if [ "$source" = "$target" ]; then
        patched="$folder/src/$(basename "$source")"
        patch --quiet --fuzz=0 -o - "$source" "$patch_file" > "$patched"
        echo "$patched" >> "$folder/rtl.f"
    else
        echo "$source" >> "$folder/rtl.f"
    fi
done

# Refuse a patch that misses the unit or changes nothing.
if [ -z "$patched" ]; then
    echo "FAIL: $patch_file changes $target, which is not a source of the unit" >&2
    exit 1
fi
if cmp -s "$target" "$patched"; then
    echo "FAIL: $patch_file leaves $target as it is" >&2
    exit 1
fi
echo "mutant: $(basename "$patch_file" .patch) patched into $patched ($(diff "$target" "$patched" | grep -c '^[<>]') lines)"
