#!/usr/bin/env bash
# ====================================================================
# ci.sh
# Landing checks of both parts: benches, mutants, placement, proofs
# ====================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED"
    fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    tail -n 30 "$out.log"
    [ $status -eq 0 ] && tail -n 1 "$out.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"
}

mkdir -p build/ci

step function signoff_step signoff/dimity_asrc.toml build/ci/function --only lock,design,bench,coverage,mutants
step grade-function signoff_step signoff/dimity_asrc_156m.toml build/ci/grade_function --only lock,design,bench
step assertions make check-assertions
step assertions-fails make check-assertions-fails
step bench-checks make bench-checks
step bench-checks-fails make bench-checks-fails
step power-events make power-events
step power-events-fails make power-events-fails
step grade-design make check-grade-design
step grade-design-fails make check-grade-design-fails
step placement make place
step grade-constraints make check-grade-sdc
step grade-constraints-fails make check-grade-sdc-fails
step floorplan-check make check-floorplan
step floorplan-check-fails make check-floorplan-fails
step equivalence make equivalence
step early make early

# The six-tap part
step t6-function signoff_step signoff/dimity_asrc_t6.toml build/ci/t6_function --only lock,design,bench,coverage,mutants
step t6-bench-checks make PART=t6 bench-checks
step t6-bench-checks-fails make PART=t6 bench-checks-fails
step t6-placement make PART=t6 place
step t6-floorplan-check make PART=t6 check-floorplan
step t6-floorplan-check-fails make PART=t6 check-floorplan-fails
step t6-equivalence make PART=t6 equivalence
step t6-early make PART=t6 early

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
