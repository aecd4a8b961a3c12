#!/bin/bash
# usage: check_withdrawn.sh RELEASE_DIR PATH...
# Fails when a file named, or a netlist, DEF, database, GDS, LEF, Liberty,
# SPEF or SDC under a folder named, mentions a macro that the memory release
# in RELEASE_DIR withdrew. A missing path or an empty folder fails too.
set -euo pipefail
if [ $# -lt 2 ]; then
    echo "usage: check_withdrawn.sh RELEASE_DIR PATH..." >&2
    exit 2
fi
release=$1
shift
if [ ! -f "$release/macros.mk" ]; then
    echo "check_withdrawn: no release in $release" >&2
    exit 1
fi
withdrawn=$(sed -n 's/^RELEASE_WITHDRAWN := //p' "$release/macros.mk")
if [ -z "$withdrawn" ]; then
    echo "check_withdrawn: $release names no withdrawn macro" >&2
    exit 1
fi

# files to read
# Folders are searched without following links inside them, and a file
# reached twice is read once, so a run folder's link to a stage database
# costs nothing.
kinds=(-name '*.v' -o -name '*.vg' -o -name '*.def' -o -name '*.odb' -o -name '*.gds' -o -name '*.lef'
    -o -name '*.lib' -o -name '*.spef' -o -name '*.sdc' -o -name '*.v.gz' -o -name '*.def.gz' -o -name '*.gds.gz'
    -o -name '*.lib.gz' -o -name '*.spef.gz')
missing=()
candidates=()
for path in "$@"; do
    if [ -f "$path" ]; then
        candidates+=("$path")
    elif [ -d "$path" ]; then
        mapfile -t found < <(find -H "$path" -type f \( "${kinds[@]}" \) | sort)
        if [ ${#found[@]} -eq 0 ]; then
            missing+=("$path (a folder with no netlist, layout or view)")
        fi
        candidates+=("${found[@]}")
    else
        missing+=("$path")
    fi
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "check_withdrawn: missing expected files (${#missing[@]}):"
    printf '  %s\n' "${missing[@]}"
    exit 1
fi

declare -A seen=()
files=()
for file in "${candidates[@]}"; do
    real=$(realpath "$file")
    if [ -z "${seen[$real]:-}" ]; then
        seen[$real]=1
        files+=("$file")
    fi
done

# Text is matched by whole word. ODB and GDS are searched for the bare byte
# string, because the bytes around a name there are lengths and record
# headers, which may look like word characters.
search() {
    local name=$1 file=$2
    case $file in
        *.gz) gzip -t -- "$file" && zcat -- "$file" | LC_ALL=C grep -a -c -w -F -- "$name" ;;
        *.odb|*.gds) LC_ALL=C grep -a -c -F -- "$name" "$file" ;;
        *) LC_ALL=C grep -a -c -w -F -- "$name" "$file" ;;
    esac
}

echo "check_withdrawn: reading ${#files[@]} files:"
found=0
for file in "${files[@]}"; do
    echo "  $file"
    for name in $withdrawn; do
        status=0
        hits=$(search "$name" "$file") || status=$?
        if [ $status -gt 1 ] || [ -z "$hits" ]; then
            echo "check_withdrawn: could not read $file" >&2
            exit 1
        fi
        if [ "$hits" -gt 0 ]; then
            echo "check_withdrawn: $file names $name ($hits hits)"
            found=1
        fi
    done
done
if [ $found -ne 0 ]; then
    exit 1
fi
echo "check_withdrawn: ${#files[@]} files read, none names: $withdrawn"
