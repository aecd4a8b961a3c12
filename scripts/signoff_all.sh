#!/bin/bash
# usage: signoff_all.sh, from make signoff, with MAKE, TOP_RELEASE,
# OWN_THREADS, SIGNOFF_LOGS, SIGNOFF_CONFIGS, SIGNOFF_JOBS, SIGNOFF_ARGS,
# OWN_CHECKS and LAST_CHECKS in the environment.
# Every step runs whatever failed before it. The sign-off levels run one
# after the other, beside the own checks, and the checks that read their
# output come last. The exit status is 1 when a step failed that
# signoff/pending does not list.
set -uo pipefail
make=${MAKE:-make}
: "${TOP_RELEASE:?make signoff sets TOP_RELEASE}"
logs=$SIGNOFF_LOGS
rm -rf "$logs"
mkdir -p "$logs"

declare -A verdict detail
order=()

note() { echo "signoff: $(date +%H:%M:%S) $*"; }

# A failure is listed when signoff/pending has its row, the row names the
# release, and the log shows that miss and no other.
listed_row() {
    local step=$1 log=$2
    case $step in
        top-clock-report)
            awk -v release="release $TOP_RELEASE (" '/^top_insertion_delay / && index($0, release) { found = 1 }
                END { exit !found }' signoff/pending \
                && grep -q "^clock_report: mean insertion .* at SS is over the .* target" "$log" \
                && grep -q "^clock_report: 1 port register arrivals or insertion delays off target" "$log" \
                && echo top_insertion_delay ;;
    esac
}

judge() {
    local step=$1 status=$2 log=$3 row
    order+=("$step")
    if [ "$status" -eq 0 ]; then
        verdict[$step]=passed
    elif row=$(listed_row "$step" "$log") && [ -n "$row" ]; then
        verdict[$step]=listed
        detail[$step]="listed in signoff/pending as $row"
    else
        verdict[$step]=failed
        detail[$step]="see $log"
    fi
    note "$step ${verdict[$step]}"
}

make_step() {
    local step=$1 log=$logs/$1.log
    shift
    note "$step started"
    $make --no-print-directory "$@" > "$log" 2>&1
    judge "$step" $? "$log"
}

# Sign-off passes a level only with its exit status 0 and SIGNOFF PASS.
signoff_level() {
    local config=$1 name log status
    name=$(basename "$config" .toml)
    log=$logs/signoff_$name.log
    signoff run "$config" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && ! grep "^SIGNOFF " "$log" | tail -n 1 | grep -q "^SIGNOFF PASS "; then status=1; fi
    echo $status > "$logs/signoff_$name.status"
}

signoff_levels() {
    for config in $SIGNOFF_CONFIGS; do
        note "signoff run $config started"
        signoff_level "$config"
        note "signoff run $config ended"
    done
}

# build of every level to GDS, the ECOs and the hand-off views
make_step build -k signoff-build
build_passed=${verdict[build]}

# The levels run beside the own checks only on a whole build, since a
# check would otherwise build stages while sign-off reads them.
if [ "$build_passed" = passed ]; then
    signoff_levels &
    levels=$!
    for step in $OWN_CHECKS; do make_step "$step" THREADS=$OWN_THREADS "$step"; done
    wait $levels
else
    signoff_levels
    for step in $OWN_CHECKS; do make_step "$step" THREADS=$OWN_THREADS "$step"; done
fi
for config in $SIGNOFF_CONFIGS; do
    name=$(basename "$config" .toml)
    status=$(cat "$logs/signoff_$name.status" 2>/dev/null || echo 1)
    judge "$name" "$status" "$logs/signoff_$name.log"
    detail[$name]="$(grep "^SIGNOFF " "$logs/signoff_$name.log" 2>/dev/null | tail -n 1)"
    [ -n "${detail[$name]}" ] || detail[$name]="no verdict line in $logs/signoff_$name.log"
done
for step in $LAST_CHECKS; do make_step "$step" THREADS=$OWN_THREADS "$step"; done

# one line a step
passed=0
listed=0
failed=0
for step in "${order[@]}"; do
    case ${verdict[$step]} in
        passed) passed=$((passed + 1)); text=passed ;;
        listed) listed=$((listed + 1)); text="failed, listed" ;;
        *) failed=$((failed + 1)); text=FAILED ;;
    esac
    printf 'signoff: %-22s %-15s %s\n' "$step" "$text" "${detail[$step]:-}"
done
echo "signoff: $passed passed, $listed failed and listed in signoff/pending, $failed failed; logs in $logs"
[ $failed -eq 0 ]
