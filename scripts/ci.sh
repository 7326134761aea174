#!/usr/bin/env bash
# landing checks: each step runs even when an earlier one failed, and the
# summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# a sign-off run passes on PASS, OPEN (every miss listed) or PARTIAL
signoff_step() {
    signoff run "$@" || return 1
}

step model-selftest python3 model/test_dmt_ref.py

# the ECO's function checks, on the patched copy, run beside the released top's
step eco1-tree make --no-print-directory eco1-tree
( signoff_step signoff/dmt_top_eco1.toml --only lock,design,bench,coverage,mutants -j 7 --out "$out/signoff_eco1" \
    > "$out/function-eco1.run.log" 2>&1; echo $? > "$out/function-eco1.status" ) &
eco1_job=$!
step function-top signoff_step signoff/dmt_top.toml --only lock,design,bench,coverage,mutants -j 7 --out "$out/signoff_top"
wait $eco1_job
step function-eco1 bash -c "cat '$out/function-eco1.run.log'; exit \$(cat '$out/function-eco1.status')"
step function-port signoff_step signoff/dmt_port.toml --only lock,design,bench --out "$out/signoff_port"
step synth-port make --no-print-directory synth-port
step equiv-port make --no-print-directory equiv-port
step place-port make --no-print-directory place-port
step floorplan-port make --no-print-directory check-floorplan-port
step floorplan-bad-inputs make --no-print-directory check-floorplan-fails
step early-port signoff_step signoff/dmt_port.toml --early "$build/flow/dmt_port/placed.def" --out "$out/early_port"
step synth-top make --no-print-directory synth-top
step early-top signoff_step signoff/dmt_top.toml -D partition=box --early "$build/synth/dmt_top/synth.v" --out "$out/early_top"
step synth-eco1 make --no-print-directory synth-eco1
step early-eco1 signoff_step signoff/dmt_top_eco1.toml -D partition=box --early "$build/synth/dmt_top_eco1/synth.v" --out "$out/early_eco1"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
