#!/bin/bash
set -euo pipefail

build_root=$1
stamp_dir=$2
keep_dirs=$3

if [ ! -d "$build_root" ]; then
    echo "stage_reuse: no build directory $build_root" >&2
    exit 1
fi
build_root=$(cd "$build_root" && pwd -P)
mkdir -p "$stamp_dir"

# HASHES
# Each group's hash covers the names and contents of its files and the hash
# of the group before it, so a change reaches every later group. The first
# group's chain starts from the tools' versions.
previous=$(openroad -version 2>&1; yosys -V 2>&1)
first_changed=""
for group in $STAGE_GROUPS; do
    files_name=STAGE_FILES_$group
    outputs_name=STAGE_OUTPUTS_$group
    hash=$( { echo "$previous"
              for file in ${!files_name}; do
                  echo "$file"
                  cat "$file"
              done
            } | sha256sum | cut -d' ' -f1)
    old=$(cat "$stamp_dir/$group.sha256" 2>/dev/null || true)
    if [ -z "$first_changed" ] && [ "$hash" != "$old" ]; then
        first_changed=$group
    fi
    if [ -n "$first_changed" ]; then
        for output in ${!outputs_name}; do
            resolved=$(realpath -m "$output")
            case "$resolved" in
                "$build_root"/*) rm -rf "$resolved" ;;
                *) echo "stage_reuse: $output is outside $build_root" >&2; exit 1 ;;
            esac
        done
    fi
    echo "$hash" > "$stamp_dir/$group.sha256.new"
    previous=$hash
done

# DATES
# The results that are kept get new dates in their old order, later than
# any file of the checkout, so make takes them as built.
now=$(date +%s)
step=0
for dir in $keep_dirs; do
    if [ -d "$dir" ]; then
        find "$dir" -type f -printf '%T@ %p\n'
    fi
done | sort -n | while read -r _ file; do
    step=$((step + 1))
    touch -d "@$now.$(printf '%06d' "$step")" "$file"
done

for group in $STAGE_GROUPS; do
    mv "$stamp_dir/$group.sha256.new" "$stamp_dir/$group.sha256"
done
if [ -n "$first_changed" ]; then
    echo "stage_reuse: built again from $first_changed on"
else
    echo "stage_reuse: every stage kept"
fi
