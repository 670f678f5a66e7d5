#!/usr/bin/env bash
# The checks of every landing, each a make target. Steps that build or read
# the same files run in order in one chain, and the chains run side by side.
# A step that fails is reported and the rest still run, so one failure hides
# no other.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

# One step, its log and its result
step() {
    local name=$1 start=$SECONDS result=PASS
    make --no-print-directory "$name" > "build/ci/$name.log" 2>&1 || result=FAIL
    echo "$result $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
    [ "$result" = PASS ]
}

chain() {
    for name in "$@"; do
        step "$name"
    done
}

# Steps whose input the failed step $1 should have built. They fail without
# running, since each would start that build again, side by side.
not_run() {
    local missing=$1
    shift
    for name in "$@"; do
        echo "$name did not run: $missing failed" > "build/ci/$name.log"
        echo "FAIL $name (did not run, $missing failed)" | tee "build/ci/$name.result"
    done
}

# marb's placed design, then the two chains that read it. The early sign-off
# of marb_eco reads marb's synthesized netlist, which placement builds.
marb() {
    local readers=(ci-checks ci-checks-bad equivalence check-floorplan check-xprop check-scan check-scan-bad early-signoff-eco)
    if step place; then
        chain early-signoff &
        chain "${readers[@]}" &
        wait
    else
        not_run place early-signoff "${readers[@]}"
    fi
}

# marb_1g's synthesized netlist, then the early sign-off of marb_1g and of
# its top-level ECO, marb_1g_eco, which both read it
marb_1g() {
    if step 1g-synth; then
        chain early-signoff-1g &
        chain early-signoff-1g-eco &
        wait
    else
        not_run 1g-synth early-signoff-1g early-signoff-1g-eco
    fi
}

marb &
chain ci-signoff &
chain ci-signoff-meco early-signoff-meco &
chain ci-signoff-1g &
marb_1g &
chain queue-states queue-states-bad check-floorplan-bad &
wait

# A step that left no result, because its chain stopped, counts as failed.
every_step=(place early-signoff ci-checks ci-checks-bad equivalence check-floorplan check-xprop check-scan check-scan-bad
    early-signoff-eco ci-signoff ci-signoff-meco early-signoff-meco ci-signoff-1g 1g-synth early-signoff-1g
    early-signoff-1g-eco queue-states queue-states-bad check-floorplan-bad)
for name in "${every_step[@]}"; do
    if [ ! -f "build/ci/$name.result" ]; then
        echo "$name left no result" > "build/ci/$name.log"
        echo "FAIL $name (no result)" | tee "build/ci/$name.result"
    fi
done

passed=$(cat build/ci/*.result | grep -c "^PASS")
failed=$(cat build/ci/*.result | grep -c "^FAIL")
for result in build/ci/*.result; do
    if grep -q "^FAIL" "$result"; then
        name=$(basename "$result" .result)
        echo "--- $name"
        tail -25 "build/ci/$name.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
