#!/bin/bash
# usage: flat_verdict.sh CASE.txt...
# Setup must be met at SS and hold at FF, in every mode. Each file must
# hold exactly one figure line of the flat timing script.
set -uo pipefail
[ $# -gt 0 ] || { echo "flat: no cases given"; exit 1; }
status=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "flat: no file $file"
        status=1
        continue
    fi
    awk -v file="$file" '
        {
            lines++
            if (!match($0, /^flat: (func|shift) (SS|FF|TT) setup -?[0-9.]+ ps \(TNS -?[0-9.]+\), hold -?[0-9.]+ ps; between registers setup -?[0-9.]+ ps, hold -?[0-9.]+ ps$/)) {
                print "flat: unparsed line in " file ": " $0
                bad++
                next
            }
            setup = $5 + 0
            hold = $10 + 0
            if ($3 == "SS" && setup < 0) { printf "flat: %s SS setup %.1f ps is negative\n", $2, setup; bad++ }
            if ($3 == "FF" && hold < 0) { printf "flat: %s FF hold %.1f ps is negative\n", $2, hold; bad++ }
        }
        END {
            if (lines != 1) { print "flat: " lines + 0 " figure lines in " file ", not 1"; bad++ }
            exit bad > 0
        }' "$file" || status=1
done
[ $status -eq 0 ] && echo "flat: setup met at SS and hold at FF in $# cases"
exit $status
