#!/usr/bin/env bash
# Power ratio script test

set -u
cases=tests/cases/power_ratios
work=${OWN_REPORTS_DIR:-build/own_reports}/power_ratios_test
mkdir -p "$work"
passed=0
failed=0

# Run one case
# $1: case, $2: expected exit (pass or fail), $3: line that the output must hold, $4..: reports
run_case() {
    local name=$1 expected=$2 expect=$3 verdict
    shift 3
    echo "test_power_ratios: case $name"
    if python3 flow/power_ratios.py --idle "$1" --capture "$2" --workload "$3" > "$work/$name.log" 2>&1; then
        verdict=pass
    else
        verdict=fail
    fi
    if [ "$verdict" != "$expected" ]; then
        echo "test_power_ratios: $name: FAIL, the script gave $verdict, expected $expected (see $work/$name.log)"
        failed=$((failed + 1))
    elif grep -q -- "$expect" "$work/$name.log"; then
        echo "test_power_ratios: $name: pass, $(grep -m1 -- "$expect" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "test_power_ratios: $name: FAIL, no line with '$expect' (see $work/$name.log)"
        failed=$((failed + 1))
    fi
}

# Run a good set, a missing figure, a miss and a missing report
run_case good pass "PASS, 0 failed" $cases/idle.json $cases/capture.json $cases/workload.json
run_case missing_figure fail "FAIL capture: no macro_power_mw" \
    $cases/idle.json $cases/capture_missing.json $cases/workload.json
run_case idle_over fail "idle .* FAIL" $cases/idle_over.json $cases/capture.json $cases/workload.json
run_case missing_report fail "FAIL workload: cannot read" $cases/idle.json $cases/capture.json "$work/missing.json"

echo "test_power_ratios: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
