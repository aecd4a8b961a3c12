#!/bin/bash
# Landing checks: every step runs, its verdict is counted, and the last line
# gives the totals. Any failed step fails the whole run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# A signoff run passes only with its verdict line and exit code both good.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"
}

# release 1.0's bench: tb/ with release 1.1's bench patches reversed
step bench_1_0 make bench-1.0 bench-1.0-test-checks

# releases 1.0 and 1.1: function at both levels
step function_partition signoff_step build/ci/function_partition signoff/cls_partition.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_cls_partition_function
step function_top signoff_step build/ci/function_top signoff/stevia_cls.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_function
step plan_compare make plan-compare TOP_RELEASE=1.0

# partition flow through placement, its checks and equivalence
step flow_partition make ci-flow TOP_RELEASE=1.1

# constraints and taps of both levels
step early_partition signoff_step build/ci/early_partition signoff/cls_partition.toml \
    --early build/cls_partition/2_place.def --out build/signoff/ci_cls_partition_early
step synth_top make top-synth TOP_RELEASE=1.1
step early_top signoff_step build/ci/early_top signoff/stevia_cls.toml \
    --early build/stevia_cls/synth.v --out build/signoff/ci_stevia_cls_early

# release 1.1: the occupancy patch's sources, function and synthesis
step eco_sources make eco-sources
step function_eco signoff_step build/ci/function_eco signoff/stevia_cls_eco.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_eco_function
step plan_compare_eco make plan-compare TOP_RELEASE=1.1
step synth_eco make eco-synth TOP_RELEASE=1.1

# release 2.0, the 1.2 GHz speed grade: function at both levels, the
# partition's flow and checks, and the constraints of both levels
step grade_sources make grade-sources TOP_RELEASE=2.0
step function_grade_partition signoff_step build/ci/function_grade_partition signoff/cls_partition_1g2.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_cls_partition_1g2_function
step function_grade_top signoff_step build/ci/function_grade_top signoff/stevia_cls_1g2.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_stevia_cls_1g2_function
step plan_compare_grade make plan-compare TOP_RELEASE=2.0
step flow_grade_partition make ci-flow TOP_RELEASE=2.0
step early_grade_partition signoff_step build/ci/early_grade_partition signoff/cls_partition_1g2.toml \
    --early build/cls_partition_1g2/2_place.def --out build/signoff/ci_cls_partition_1g2_early
step synth_grade_top make top-synth TOP_RELEASE=2.0
step early_grade_top signoff_step build/ci/early_grade_top signoff/stevia_cls_1g2.toml \
    --early build/stevia_cls_1g2/synth.v --out build/signoff/ci_stevia_cls_1g2_early

echo "ci: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
