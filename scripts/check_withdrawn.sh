#!/bin/bash
# usage: check_withdrawn.sh RELEASE_DIR FOLDER
# Fails when a netlist, DEF or database under FOLDER names a macro that the
# memory release in RELEASE_DIR withdrew.
set -euo pipefail
release=$1
folder=$2
if [ ! -f "$release/macros.mk" ]; then
    echo "check_withdrawn: no release in $release" >&2
    exit 1
fi
withdrawn=$(sed -n 's/^RELEASE_WITHDRAWN := //p' "$release/macros.mk")
if [ -z "$withdrawn" ]; then
    echo "check_withdrawn: $release names no withdrawn macro" >&2
    exit 1
fi

mapfile -t files < <(find -L "$folder" -type f \( -name '*.v' -o -name '*.vg' -o -name '*.def' -o -name '*.odb' \
    -o -name '*.gds' -o -name '*.v.gz' -o -name '*.def.gz' \) | sort)
if [ ${#files[@]} -eq 0 ]; then
    echo "check_withdrawn: no netlist, DEF or database under $folder" >&2
    exit 1
fi

found=0
for file in "${files[@]}"; do
    for name in $withdrawn; do
        if [[ $file == *.gz ]]; then
            hit=$(zcat "$file" | grep -a -c -w -F "$name" || true)
        else
            hit=$(grep -a -c -w -F "$name" "$file" || true)
        fi
        if [ "$hit" -gt 0 ]; then
            echo "check_withdrawn: $file names $name ($hit lines)"
            found=1
        fi
    done
done
if [ $found -ne 0 ]; then
    exit 1
fi
echo "check_withdrawn: ${#files[@]} files under $folder name none of: $withdrawn"
