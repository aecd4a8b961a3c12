#!/bin/bash
# Landing checks. The shared sources are made first, then the groups below
# run side by side, each one step after another. Every step runs, its
# verdict is counted, and the last line gives the totals. Any failed step
# fails the whole run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict

# Each group gets a share of the cores, so the groups together stay within
# the machine's and every run repeats with the same thread count.
CI_THREADS=${CI_THREADS:-4}
CI_JOBS=${CI_JOBS:-2}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "ci: $name passed ($((SECONDS - start)) s)" > "build/ci/$name.verdict"
    else
        { echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"; tail -n 25 "$log"; } > "build/ci/$name.verdict"
    fi
}

# A signoff run passes only with its verdict line and exit code both good.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" -j "$CI_JOBS" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"
}

ci_make() {
    make THREADS="$CI_THREADS" SIM_THREADS="$CI_THREADS" "$@"
}

# shared sources, before any group reads them
step sources ci_make release eco-sources grade-sources five-slot-sources bench-1.0 bench-1.0-test-checks

# releases 1.0 and 1.1: function at both levels
group_function() {
    step function_partition signoff_step build/ci/function_partition signoff/cls_partition.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_cls_partition_function
    step function_top signoff_step build/ci/function_top signoff/stevia_cls.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_function
    step plan_compare ci_make plan-compare TOP_RELEASE=1.0
}

# release 1.1: the partition's flow through placement, its checks and
# equivalence, the constraints and taps of both levels, and the occupancy
# patch's synthesis on the top's views
group_flow() {
    step flow_partition ci_make ci-flow TOP_RELEASE=1.1
    step early_partition signoff_step build/ci/early_partition signoff/cls_partition.toml \
        --early build/cls_partition/2_place.def --out build/signoff/ci_cls_partition_early
    step synth_top ci_make top-synth TOP_RELEASE=1.1
    step early_top signoff_step build/ci/early_top signoff/stevia_cls.toml \
        --early build/stevia_cls/synth.v --out build/signoff/ci_stevia_cls_early
    step synth_eco ci_make eco-synth TOP_RELEASE=1.1
}

# release 1.1: the occupancy patch's function
group_eco() {
    step function_eco signoff_step build/ci/function_eco signoff/stevia_cls_eco.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_eco_function
    step plan_compare_eco ci_make plan-compare TOP_RELEASE=1.1
}

# release 2.0, the 1.2 GHz speed grade: function at both levels
group_grade_function() {
    step function_grade_partition signoff_step build/ci/function_grade_partition signoff/cls_partition_1g2.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_cls_partition_1g2_function
    step function_grade_top signoff_step build/ci/function_grade_top signoff/stevia_cls_1g2.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_1g2_function
    step plan_compare_grade ci_make plan-compare TOP_RELEASE=2.0
}

# release 2.0: the partition's flow and checks, the constraints of both levels
group_grade_flow() {
    step flow_grade_partition ci_make ci-flow TOP_RELEASE=2.0
    step early_grade_partition signoff_step build/ci/early_grade_partition signoff/cls_partition_1g2.toml \
        --early build/cls_partition_1g2/2_place.def --out build/signoff/ci_cls_partition_1g2_early
    step synth_grade_top ci_make top-synth TOP_RELEASE=2.0
    step early_grade_top signoff_step build/ci/early_grade_top signoff/stevia_cls_1g2.toml \
        --early build/stevia_cls_1g2/synth.v --out build/signoff/ci_stevia_cls_1g2_early
}

# release 3.0, the five-slot derivative: function with coverage, from its RTL
# freeze on, and mutants at both levels
group_five_function() {
    step function_5slot_partition signoff_step build/ci/function_5slot_partition signoff/cls_partition_5slot.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_cls_partition_5slot_function
    step function_5slot_top signoff_step build/ci/function_5slot_top signoff/stevia_cls_5slot.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_5slot_function
    step plan_compare_5slot ci_make plan-compare TOP_RELEASE=3.0
}

# release 3.0: the partition's flow through placement, its checks and
# equivalence, and its constraints and taps
group_five_flow() {
    step flow_5slot_partition ci_make ci-flow-early TOP_RELEASE=3.0
    step early_5slot_partition signoff_step build/ci/early_5slot_partition signoff/cls_partition_5slot.toml \
        --early build/cls_partition_5slot/2_place.def --out build/signoff/ci_cls_partition_5slot_early
}

CI_GROUPS=(group_function group_flow group_eco group_grade_function group_grade_flow group_five_function group_five_flow)
for group in "${CI_GROUPS[@]}"; do
    "$group" &
done
wait

passed=0
failed=0
failures=()
for verdict in build/ci/*.verdict; do
    cat "$verdict"
    name=$(basename "$verdict" .verdict)
    if head -n 1 "$verdict" | grep -q " passed ("; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

# every step must have left its verdict
expected=$(grep -c '^ *step [a-z0-9_]* ' "$0")
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ci: $((passed + failed)) verdicts for $expected steps"
    failed=$((failed + 1))
    failures+=("missing verdicts")
fi

echo "ci: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
