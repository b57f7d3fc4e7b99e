#!/usr/bin/env bash
# Tests of the one-point-a-bump report and of the configuration writer, on good and bad inputs

set -u
cases=tests/cases/ir_one_point
work=${OWN_REPORTS_DIR:-build/own_reports}/ir_one_point_test
mkdir -p "$work"
passed=0
failed=0

# Run one case
# $1: case, $2: expected result (pass or fail), $3: line that the output must hold, $4..: command
run_case() {
    local name=$1 expected=$2 expect=$3 verdict
    shift 3
    echo "test_ir_one_point: case $name"
    if "$@" > "$work/$name.log" 2>&1; then
        verdict=pass
    else
        verdict=fail
    fi
    if [ "$verdict" != "$expected" ]; then
        echo "test_ir_one_point: $name: FAIL, the script gave $verdict, expected $expected (see $work/$name.log)"
        failed=$((failed + 1))
    elif grep -q -- "$expect" "$work/$name.log"; then
        echo "test_ir_one_point: $name: pass, $(grep -m1 -- "$expect" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "test_ir_one_point: $name: FAIL, no line with '$expect' (see $work/$name.log)"
        failed=$((failed + 1))
    fi
}

report() {
    python3 flow/ir_one_point.py --signed-off "$1" --one-point "$2"
}
run_case good pass "reported, both runs give a drop" report $cases/signed.json $cases/one_point.json
run_case missing_net fail "FAIL one-point run: .* has no drop for VSS" report $cases/signed.json $cases/one_point_no_vss.json
run_case unparsed fail "FAIL one-point run: unparsed ir item drop/VSS" report $cases/signed.json $cases/one_point_unparsed.json
run_case no_ir fail "FAIL signed-off run: .* has no ir check" report $cases/no_ir.json $cases/one_point.json
run_case missing_report fail "FAIL one-point run: cannot read" report $cases/signed.json "$work/missing.json"
run_case writer_good pass "wrote $work/writer_good/nantong_acq.toml" \
    python3 flow/one_point_sources.py signoff/nantong_acq.toml $cases/bumps_good "$work/writer_good"
run_case writer_bad_line fail "expected x,y,size,volts" \
    python3 flow/one_point_sources.py signoff/nantong_acq.toml $cases/bumps_bad "$work/writer_bad"
echo "test_ir_one_point: $passed passed, $failed failed"
[ $failed -eq 0 ]
