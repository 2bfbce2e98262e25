#!/usr/bin/env bash
# Drop-in check of good views, and of two bad copies that must each fail on their own items
# usage: tests/run_dropin_bad.sh REFERENCE_DIR [REVISION_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tests/run_dropin_bad.sh REFERENCE_DIR [REVISION_DIR]" >&2
    exit 2
fi
reference=$1
revision=${2:-$1}
views=(jcr.lef pins.csv jcr_1410_SS.lib jcr_1410_FF.lib)
work=build/tests/dropin_bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect_pass() {
    local name=$1
    shift
    if "$@" >"$work/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
    grep -E '^(PASS|FAIL|NOTE)' "$work/$name.log"
}

# A bad case must exit 1 (not 2, which means unreadable views), with FAIL lines on exactly the listed items
# and the fault named in them.
expect_failure() {
    local name=$1
    local items=$2
    local pattern=$3
    shift 3
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    local found
    found=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$work/$name.log" | sort | paste -sd, -)
    if [ $status -eq 1 ] && [ "$found" = "$items" ] && grep -Eq "^FAIL .*$pattern" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name (failed as expected)"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $status, failing items '$found', expected '$items' naming '$pattern')"
    fi
    grep -E '^FAIL' "$work/$name.log"
}

copy_views() {
    mkdir -p "$work/$1"
    for view in "${views[@]}"; do
        cp "$revision/$view" "$work/$1/" || return 1
    done
}

edited() {
    if cmp -s "$revision/$2" "$work/$1/$2"; then
        echo "FAIL $1: the edit left $2 unchanged"
        failed=$((failed + 1))
        return 1
    fi
}

expect_pass dropin-good python3 tests/check_dropin.py "$reference" "$revision"

# adc_valid one M5 track (0.048 um) east, in the pin table and in the abstract
if copy_views pin_moved; then
    awk -F, -v OFS=, '$1 == "adc_valid" { $5 = sprintf("%.3f", $5 + 0.048) } { print }' \
        "$revision/pins.csv" >"$work/pin_moved/pins.csv"
    awk '
        $1 == "PIN" { pin = $2 }
        $1 == "END" && $2 == pin { pin = "" }
        pin == "adc_valid" && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048) }
        { print }
    ' "$revision/jcr.lef" >"$work/pin_moved/jcr.lef"
    edited pin_moved pins.csv && edited pin_moved jcr.lef &&
        expect_failure dropin-pin-moved 'abstract pins,pin table' 'worst move 0\.048 um at adc_valid' \
            python3 tests/check_dropin.py "$reference" "$work/pin_moved"
else
    echo "FAIL dropin-pin-moved: can't copy the views of $revision"
    failed=$((failed + 1))
fi

# corr_valid's late clk_core arc (its second timing group) 10 ps slower in the SS model's cell_rise table
if copy_views arc_moved; then
    awk '
        /^ *pin\(/ { pin = $0; arcs = 0 }
        pin ~ /pin\("corr_valid"\)/ && /^ *timing\(\)/ { arcs++ }
        pin ~ /pin\("corr_valid"\)/ && arcs == 2 && /^ *cell_rise\(/ { table = 1 }
        table && match($0, /"[-0-9.,e]+"/) {
            count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
            row = ""
            for (i = 1; i <= count; i++)
                row = row (i > 1 ? "," : "") sprintf("%.2f", values[i] + 10)
            $0 = substr($0, 1, RSTART) row substr($0, RSTART + RLENGTH - 1)
        }
        table && /^ *}/ { table = 0 }
        { print }
    ' "$revision/jcr_1410_SS.lib" >"$work/arc_moved/jcr_1410_SS.lib"
    edited arc_moved jcr_1410_SS.lib &&
        expect_failure dropin-arc-moved 'SS model tables' \
            'worst \+10\.00 ps in corr_valid from clk_core rising_edge cell_rise' \
            python3 tests/check_dropin.py "$reference" "$work/arc_moved"
else
    echo "FAIL dropin-arc-moved: can't copy the views of $revision"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
