#!/usr/bin/env bash
# Block report test
# Usage: tests/test_report_block.sh [DATABASE.odb]

set -u
openroad=${OPENROAD:-openroad}
database=${1:-build/nantong_acq/place.odb}
work=${OWN_REPORTS_DIR:-build/own_reports}/report_block_test
mkdir -p "$work"
passed=0
failed=0
figures=("placed instances" "without taps, fill, decap" "standard-cell area" "core area" "die " "clock gates"
    "flip-flops" "latches" "SLVT cells" " aspect " " utilization " " SLVT share " " gated flip-flops ")

# Write the case builder
cat > "$work/make_case.py" << 'EOF'
import sys

import odb

case, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# Swap LVT logic cells to their SLVT twins until 40% of all cells are SLVT
if case == "slvt_over":
    wanted = int(0.4 * len(cells)) - sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        name = inst.getMaster().getName()
        twin = database.findMaster(name[:-2] + "_SL") if name.endswith("_L") else None
        if wanted > 0 and twin is not None and not name.startswith(("TAPCELL", "DFF", "SDF", "ICG", "DLL")):
            inst.swapMaster(twin)
            wanted -= 1

# Move every fifth gated flop onto the clock port
elif case == "ungated":
    clock = block.findNet("clk")
    for index, inst in enumerate(inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))):
        if index % 5 == 0:
            pin = inst.findITerm("CLK")
            pin.disconnect()
            pin.connect(clock)

# Remove the rows
elif case == "no_rows":
    for row in list(block.getRows()):
        odb.dbRow_destroy(row)
else:
    sys.exit(f"make_case: unknown case {case}")
odb.write_db(database, target)
print(f"make_case: {case} written to {target}")
EOF

# Check that a report holds every figure
complete() {
    local figure
    for figure in "${figures[@]}"; do
        grep -q -- "$figure" "$1" || { echo "test_report_block: no '$figure' in $1"; return 1; }
    done
}

# Report the database as built
# The targets may or may not be met here, so the test asks only for a complete report.
echo "test_report_block: clean database $database"
"$openroad" -python -exit flow/report_block.py "$database" "$work/clean.txt" > "$work/clean.log" 2>&1
status=$?
if [ -f "$database" ] && [ -f "$work/clean.txt" ] && complete "$work/clean.txt" && ! grep -q Traceback "$work/clean.log"; then
    echo "test_report_block: clean: pass, exit $status, $(tail -1 "$work/clean.txt")"
    passed=$((passed + 1))
else
    echo "test_report_block: clean: FAIL (see $work/clean.log)"
    failed=$((failed + 1))
fi

# Run one case
# $1: case, $2: line that the log must hold, $3: whether a complete report must be written (yes or no)
run_case() {
    local name=$1 expect=$2 report=$3
    echo "test_report_block: case $name"
    if ! "$openroad" -python -exit "$work/make_case.py" "$name" "$database" "$work/$name.odb" > "$work/$name.case.log" 2>&1 \
        || [ ! -f "$work/$name.odb" ]; then
        echo "test_report_block: $name: FAIL, the case could not be built (see $work/$name.case.log)"
        failed=$((failed + 1))
        return
    fi
    rm -f "$work/$name.txt"
    if "$openroad" -python -exit flow/report_block.py "$work/$name.odb" "$work/$name.txt" > "$work/$name.log" 2>&1; then
        echo "test_report_block: $name: FAIL, the script passed a bad database"
        failed=$((failed + 1))
    elif ! grep -q -- "$expect" "$work/$name.log"; then
        echo "test_report_block: $name: FAIL, no line with '$expect' (see $work/$name.log)"
        failed=$((failed + 1))
    elif [ "$report" = yes ] && ! { [ -f "$work/$name.txt" ] && complete "$work/$name.txt"; }; then
        echo "test_report_block: $name: FAIL, the report is missing or not complete"
        failed=$((failed + 1))
    else
        echo "test_report_block: $name: pass, $(grep -m1 -- "$expect" "$work/$name.log")"
        passed=$((passed + 1))
    fi
    rm -f "$work/$name.odb"
}

run_case slvt_over "FAIL SLVT share" yes
run_case ungated "FAIL gated flip-flops" yes
run_case no_rows "FAIL .* has 0 rows" no

# A missing database must fail
echo "test_report_block: case missing database"
if "$openroad" -python -exit flow/report_block.py "$work/missing.odb" > "$work/missing.log" 2>&1; then
    echo "test_report_block: missing: FAIL, the script passed without a database"
    failed=$((failed + 1))
else
    echo "test_report_block: missing: pass, $(grep -m1 FAIL "$work/missing.log")"
    passed=$((passed + 1))
fi

echo "test_report_block: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
