#!/usr/bin/env bash
# landing checks: five groups run side by side, each step runs even when an
# earlier one failed, and the summary counts every step
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
export BUILD=$build
out=$build/ci
rm -rf "$out"
mkdir -p "$out/steps"
start_all=$SECONDS

# one step: its log, its status and its time, for the summary
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$out/steps/$name"
    else
        echo "FAIL $((SECONDS - start))" > "$out/steps/$name"
    fi
}

# a sign-off run passes on PASS, OPEN (every miss listed) or PARTIAL
signoff_step() {
    signoff run "$@" || return 1
}

# function: the sign-off bench, coverage and mutants of the released top and
# of the ECO's patched copy, side by side, then those of the mended copy that
# revision B and the grade are built from, beside the partition's bench
function_group() {
    step function-eco1 signoff_step signoff/dmt_top_eco1.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out "$out/signoff_eco1" &
    step function-top signoff_step signoff/dmt_top.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out "$out/signoff_top"
    wait
    step function-revb signoff_step signoff/dmt_top_revb.toml --only lock,design,bench,coverage,mutants \
        -j 6 --out "$out/signoff_revb" &
    step function-port signoff_step signoff/dmt_port.toml --only lock,design,bench --out "$out/signoff_port"
    step bench-mended make --no-print-directory bench-mended
    wait
}

# the partition from synthesis to placement, and its placed netlist, the last
# of that flow, proved equal to the RTL
port_group() {
    step model-selftest python3 model/test_dmt_ref.py
    step synth-port make --no-print-directory synth-port
    step place-port make --no-print-directory place-port PNR_CPUS=0-14
    step equiv-port-placed make --no-print-directory equiv-port-placed PNR_CPUS=0-14
    step floorplan-port make --no-print-directory check-floorplan-port
    step floorplan-bad-inputs make --no-print-directory check-floorplan-fails
    step early-port signoff_step signoff/dmt_port.toml --early "$build/flow/dmt_port/placed.def" --out "$out/early_port"
}

# the released and the ECO'd top on their synthesized netlists
top_group() {
    step synth-top make --no-print-directory synth-top
    step early-top signoff_step signoff/dmt_top.toml -D partition=box --early "$build/synth/dmt_top/synth.v" \
        --out "$out/early_top"
    step synth-eco1 make --no-print-directory synth-eco1
    step early-eco1 signoff_step signoff/dmt_top_eco1.toml -D partition=box --early "$build/synth/dmt_top_eco1/synth.v" \
        --out "$out/early_eco1"
}

# speed grade 1100: the locked files, both levels on their synthesized netlists
grade_group() {
    step lock signoff lock
    step synth-port-1100 make --no-print-directory synth-port-1100
    step place-port-1100 make --no-print-directory place-port-1100 PNR_CPUS=0-14
    step early-port-1100 signoff_step signoff/dmt_port_1100.toml --early "$build/flow/dmt_port_1100/placed.def" \
        --out "$out/early_port_1100"
    step synth-top-1100 make --no-print-directory synth-top-1100
    step early-top-1100 signoff_step signoff/dmt_top_1100.toml -D partition=box \
        --early "$build/synth/dmt_top_1100/synth.v" --out "$out/early_top_1100"
}

# revision B: both levels synthesized with clock gates, the partition placed
# with its spare cells, and both on their sign-off's early checks
revb_group() {
    step synth-port-revb make --no-print-directory synth-port-revb
    step place-port-revb make --no-print-directory place-port-revb PNR_CPUS=0-14
    step early-port-revb signoff_step signoff/dmt_port_revb.toml --early "$build/flow/dmt_port_revb/placed.def" \
        --out "$out/early_port_revb"
    step synth-top-revb make --no-print-directory synth-top-revb
    step early-top-revb signoff_step signoff/dmt_top_revb.toml -D partition=box \
        --early "$build/synth/dmt_top_revb/synth.v" --out "$out/early_top_revb"
}

# the patched trees, which several groups read, are made first
step trees make --no-print-directory eco1-tree mended-tree g1100-tree

function_group & port_group & top_group & grade_group & revb_group &
wait

order="trees function-eco1 function-top function-revb function-port bench-mended model-selftest synth-port place-port
    equiv-port-placed floorplan-port floorplan-bad-inputs early-port synth-top early-top synth-eco1 early-eco1 lock
    synth-port-1100 place-port-1100 early-port-1100 synth-top-1100 early-top-1100
    synth-port-revb place-port-revb early-port-revb synth-top-revb early-top-revb"
passed=0
failed=0
failures=()
for name in $order; do
    if [ ! -f "$out/steps/$name" ]; then
        echo "== $name: never ran"
        failed=$((failed + 1))
        failures+=("$name")
        continue
    fi
    read -r result seconds < "$out/steps/$name"
    echo "== $name: $result ($seconds s)"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
done

echo "ci: $passed passed, $failed failed, $((SECONDS - start_all)) s"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
