#!/usr/bin/env bash
# Floorplan, scan chain and scan shift checks of a placed build, with their expected failures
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

check=(python3 tests/check_floorplan.py --floorplan "$floorplan_def" "${lef_args[@]}" --scan)

expect_pass floorplan "${check[@]}" --placed "$placed_def" --settings flow/jcr/setup.tcl

expect_failure floorplan-top-layer '^FAIL routing layers' \
    "${check[@]}" --placed "$placed_def" --settings flow/jcr/setup.tcl --settings tests/cases/top_layer_m8.tcl

# Lane 0's bank A wide macro turned to R0, with its pins facing west into the edge strip
sed -E 's/^( *- u_coef0\\\/u_bank_a_wide\\\/[^ ]+ fakeram_256x128 .*\) )FN ;/\1N ;/' "$placed_def" >"$scratch/turned.def"
expect_failure floorplan-macro-turned '^FAIL macro orientation: u_coef0/u_bank_a_wide' \
    "${check[@]}" --placed "$scratch/turned.def" --settings flow/jcr/setup.tcl

expect_pass scan-shift tests/scan_shift.sh "$netlist" "$chain_list"

expect_failure scan-shift-broken '^FATAL: .*scan shift: FAIL' \
    tests/scan_shift.sh "$netlist" "$chain_list" --broken

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
