#!/bin/sh
# Memory timing view with its load limit in the library's unit
# The kit's view gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF,
# which reads as no load at all. Write a copy that states the intended 64 fF.
set -eu
source_lib=$1
target_lib=$2

# Skip a copy that is newer than its source and this script
if [ -f "$target_lib" ] && [ "$target_lib" -nt "$source_lib" ] && [ "$target_lib" -nt "$0" ]; then
    exit 0
fi

mkdir -p "$(dirname "$target_lib")"
echo "sram_views: writing $target_lib" >&2
sed 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' "$source_lib" > "$target_lib.tmp"
if ! grep -q 'max_capacitance : 0.064' "$target_lib.tmp"; then
    echo "sram_views: no load limit found in $source_lib" >&2
    exit 1
fi
mv "$target_lib.tmp" "$target_lib"
