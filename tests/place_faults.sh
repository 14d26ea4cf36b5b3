#!/usr/bin/env bash
set -u

placed=$1
work=$2
sdc=$SDC_FILE
passed=0
failed=0

run_case() {
    local name=$1 expected=$2
    if RESULTS_DIR=$work REPORTS_DIR=$work/reports $PNR flow/place_report.tcl > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the placement report passed"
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
    rm -rf "$work" && mkdir -p "$work/reports" && cp "$placed" "$work/3_3_detail_place.odb"
}

fresh
cp "$sdc" "$work/stale_name.sdc"
echo 'set_false_path -to [get_ports disp_out_parity]' >> "$work/stale_name.sdc"
SDC_FILE=$work/stale_name.sdc run_case stale_name "matches nothing"

fresh
grep -v 'disp_out_valid disp_out_sof disp_out_eol disp_out_data' "$sdc" > "$work/open_output.sdc"
SDC_FILE=$work/open_output.sdc run_case unconstrained_endpoint "unconstrained endpoints"

fresh
RESULTS_DIR=$work $PNR tests/cases/fault_macro_overlap.tcl > "$work/fault_macro_overlap.log" 2>&1
run_case macro_overlap "overlaps"

fresh
RESULTS_DIR=$work $PNR tests/cases/fault_open_supply.tcl > "$work/fault_open_supply.log" 2>&1
run_case open_supply "supply pins are unconnected"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
