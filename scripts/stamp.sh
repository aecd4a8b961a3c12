#!/bin/bash
# usage: stamp.sh STAMP [-w WORD]... FILE...
# Rewrites STAMP only when the content of the files or the words changed, so
# a stage that depends on STAMP is redone on new content, not on a new date.
set -euo pipefail
stamp=$1
shift
sum=$(
    while [ $# -gt 0 ]; do
        if [ "$1" = -w ]; then
            printf 'word %s\n' "$2"
            shift 2
            continue
        fi
        if [ ! -f "$1" ]; then
            echo "stamp: no file $1" >&2
            exit 1
        fi
        printf 'file %s\n' "$1"
        sha256sum < "$1"
        shift
    done | sha256sum | cut -d' ' -f1
)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $stamp changed"
