#!/usr/bin/env bash
set -u

built=$1
work=$2
passed=0
failed=0

run_case() {
    local name=$1 expected=$2
    if RESULTS_DIR=$work REPORTS_DIR=$work/reports $PNR flow/cts_report.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the clock report passed"
        failed=$((failed + 1))
    elif grep -q "^error: .*$expected" "$work/$name.log"; then
        echo "pass $name: $(grep -m1 '^error: ' "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: stopped without '$expected', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

fresh() {
    rm -rf "$work" && mkdir -p "$work/reports" && cp "$built" "$work/4_2_shift_hold.odb"
}

for case in late_leaf:skew long_insertion:"insertion delay" crowded_leaf:"drives 9 pins"; do
    name=${case%%:*}
    fresh
    RESULTS_DIR=$work $PNR tests/cases/fault_$name.tcl > "$work/fault_$name.log" 2>&1
    run_case "$name" "${case#*:}"
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
