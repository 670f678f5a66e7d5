#!/usr/bin/env bash
# The checks of every landing, each a make target, run in order. A step that
# fails is reported and the rest still run, so one failure hides no other.
set -u
cd "$(dirname "$0")/.."

steps=(
    ci-signoff
    ci-signoff-meco
    ci-checks
    equivalence
    early-signoff
    early-signoff-levels
    check-floorplan
    check-floorplan-bad
    check-xprop
    check-scan
    check-scan-bad
    queue-states
    queue-states-bad
)

mkdir -p build/ci
passed=0
failed=0
for step in "${steps[@]}"; do
    log=build/ci/$step.log
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        tail -25 "$log"
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
