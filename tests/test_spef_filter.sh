#!/usr/bin/env bash
# SPEF filter test: flow/spef_filter.py leaves out the named nets and fails on a name it cannot find

set -u
cases=tests/cases/spef_filter
work=${OWN_REPORTS_DIR:-build/own_reports}/spef_filter_test
mkdir -p "$work"
failed=0

# Two nets named, one with an escaped divider and one with an escaped bus index: one D_NET is left
if python3 flow/spef_filter.py $cases/small.spef "$work/two.spef" $cases/two.txt > "$work/two.log" 2>&1 \
        && grep -q "1 nets kept, 2 left out" "$work/two.log" \
        && [ "$(grep -c '^\*D_NET' "$work/two.spef")" = 1 ] && grep -q '^\*D_NET \*1 ' "$work/two.spef"; then
    echo "test_spef_filter: two: pass, $(cat "$work/two.log")"
else
    echo "test_spef_filter: two: FAIL (see $work/two.log)"
    failed=$((failed + 1))
fi

# A name that is not in the file fails the filter
if python3 flow/spef_filter.py $cases/small.spef "$work/unknown.spef" $cases/unknown.txt > "$work/unknown.log" 2>&1; then
    echo "test_spef_filter: unknown: FAIL, the filter passed a name that is not in the file"
    failed=$((failed + 1))
elif grep -q "1 named nets are not in" "$work/unknown.log"; then
    echo "test_spef_filter: unknown: pass, $(cat "$work/unknown.log")"
else
    echo "test_spef_filter: unknown: FAIL, no line naming the missing net (see $work/unknown.log)"
    failed=$((failed + 1))
fi
[ $failed -eq 0 ]
