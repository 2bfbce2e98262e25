#!/usr/bin/env bash
# Floorplan, pin, scan chain and scan shift checks of a placed build and its pin table, with their expected failures
# usage: tests/run_checks.sh FLOORPLAN_DEF PLACED_DEF NETLIST CHAIN_LIST
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
    echo "usage: tests/run_checks.sh FLOORPLAN_DEF PLACED_DEF NETLIST CHAIN_LIST" >&2
    exit 2
fi
floorplan_def=$1
placed_def=$2
netlist=$3
chain_list=$4

# Views named by the flow's own settings
views=$(tclsh <<'TCL'
source flow/jcr/setup.tcl
puts [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { list --lef $lef }]]
TCL
) || { echo "FAIL settings: flow/jcr/setup.tcl does not load"; echo "0 passed, 1 failed"; exit 1; }
read -r -a lef_args <<<"$views"

scratch=$(mktemp -d /tmp/run_checks.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# A check that must pass
expect_pass() {
    local name=$1
    shift
    if "$@" >"$scratch/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
    cat "$scratch/$name.log"
}

# A check that must fail, on exactly the stated line and on nothing else
expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    "$@" >"$scratch/$name.log" 2>&1
    local status=$?
    local misses
    misses=$(grep -Ec '^(FAIL|FATAL)' "$scratch/$name.log")
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$scratch/$name.log" && [ "$misses" -eq 1 ]; then
        passed=$((passed + 1))
        echo "PASS $name (failed as expected)"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $status, $misses failing lines, expected one matching '$pattern')"
    fi
    grep -E '^(FAIL|FATAL)|mismatches' "$scratch/$name.log"
}

# Spare flops that a layout leaves off the chains, by name pattern (SCAN_UNCHAINED)
check=(python3 tests/check_floorplan.py --floorplan "$floorplan_def" "${lef_args[@]}" --scan)
if [ -n "${SCAN_UNCHAINED:-}" ]; then
    check+=(--unchained "$SCAN_UNCHAINED")
fi

expect_pass floorplan "${check[@]}" --placed "$placed_def" --settings flow/jcr/setup.tcl

expect_failure floorplan-top-layer '^FAIL routing layers' \
    "${check[@]}" --placed "$placed_def" --settings flow/jcr/setup.tcl --settings tests/cases/top_layer_m8.tcl

# Lane 0's bank A wide macro turned to R0, with its pins facing west into the edge strip
sed -E 's/^( *- u_coef0\\\/u_bank_a_wide\\\/[^ ]+ fakeram_256x128 .*\) )FN ;/\1N ;/' "$placed_def" >"$scratch/turned.def"
expect_failure floorplan-macro-turned '^FAIL macro orientation: u_coef0/u_bank_a_wide' \
    "${check[@]}" --placed "$scratch/turned.def" --settings flow/jcr/setup.tcl

# Bits 5 and 6 of the through-bus input trade places on the west edge
awk '
    BEGIN { other["trc_in_data[5]"] = "trc_in_data[6]"; other["trc_in_data[6]"] = "trc_in_data[5]" }
    $1 == "PINS" || $1 == "END" { pins = $1 == "PINS"; pin = "" }
    pins && $1 == "-" { pin = $2 }
    NR == FNR {
        if ((pin in other) && $1 == "+" && $2 ~ /^(PLACED|FIXED)$/) spot[pin] = $4 " " $5
        next
    }
    (pin in other) && $1 == "+" && $2 ~ /^(PLACED|FIXED)$/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " spot[other[pin]] " )") }
    { print }
' "$placed_def" "$placed_def" >"$scratch/swapped.def"
expect_failure floorplan-pins-swapped '^FAIL pin order: placed DEF, .*trc_in_data\[6\] at y [0-9.]+ is not above trc_in_data\[5\]' \
    "${check[@]}" --placed "$scratch/swapped.def" --settings flow/jcr/setup.tcl

expect_pass pin-table python3 flow/pin_table.py "$placed_def" -o "$scratch/pins.csv"

# adc_valid without a placement
awk '
    $1 == "PINS" || $1 == "END" { pins = $1 == "PINS"; pin = "" }
    pins && $1 == "-" { pin = $2 }
    pin == "adc_valid" && $1 == "+" && $2 ~ /^(PLACED|FIXED)$/ { print "        ;"; next }
    { print }
' "$placed_def" >"$scratch/unplaced.def"
expect_failure pin-table-unplaced '^FAIL pin table: .*adc_valid is not placed' \
    python3 flow/pin_table.py "$scratch/unplaced.def" -o "$scratch/unplaced.csv"

expect_pass scan-shift tests/scan_shift.sh "$netlist" "$chain_list"

expect_failure scan-shift-broken '^FATAL: .*scan shift: FAIL' \
    tests/scan_shift.sh "$netlist" "$chain_list" --broken

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
