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

# Layout and views named by the flow's own settings
settings=$(tclsh <<'TCL'
source flow/jcr/setup.tcl
puts $layout
puts [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { list --lef $lef }]]
TCL
) || { echo "FAIL settings: flow/jcr/setup.tcl does not load"; echo "0 passed, 1 failed"; exit 1; }
{ read -r layout; read -r -a lef_args; } <<<"$settings"
if [ "$layout" != base ] && [ "$layout" != compact ]; then
    echo "FAIL settings: unknown layout '$layout'"
    echo "0 passed, 1 failed"
    exit 1
fi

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
check_options=("${lef_args[@]}" --scan)
if [ -n "${SCAN_UNCHAINED:-}" ]; then
    check_options+=(--unchained "$SCAN_UNCHAINED")
fi
check=(python3 tests/check_floorplan.py --floorplan "$floorplan_def" "${check_options[@]}")

expect_pass floorplan "${check[@]}" --placed "$placed_def" --settings flow/jcr/setup.tcl

expect_failure floorplan-top-layer '^FAIL routing layers' \
    "${check[@]}" --placed "$placed_def" --settings flow/jcr/setup.tcl --settings tests/cases/top_layer_m8.tcl

# Lane 0's bank A wide macro turned to R0, with its pins facing west into the edge strip, or in the
# compact onto the die's west edge
sed -E 's/^( *- u_coef0\\\/u_bank_a_wide\\\/[^ ]+ fakeram_256x128 .*\) )FN ;/\1N ;/' "$placed_def" >"$scratch/turned.def"
if [ "$layout" = compact ]; then
    expect_failure floorplan-macro-turned '^FAIL macro faces: .*u_coef0/u_bank_a_wide/u_macro N pins west' \
        "${check[@]}" --placed "$scratch/turned.def" --settings flow/jcr/setup.tcl
else
    expect_failure floorplan-macro-turned '^FAIL macro orientation: u_coef0/u_bank_a_wide' \
        "${check[@]}" --placed "$scratch/turned.def" --settings flow/jcr/setup.tcl
fi

if [ "$layout" = compact ]; then
    # The same area in a 300 x 120 um die, with the east and north pins moved onto the new edges
    for def in "$floorplan_def" "$placed_def"; do
        awk -v width=300000 -v height=120000 '
            $1 == "DIEAREA" { right = $7; top = $8; $7 = width; $8 = height }
            $1 == "PINS" || $1 == "END" { pins = $1 == "PINS" }
            pins && $1 == "+" && $2 ~ /^(PLACED|FIXED)$/ {
                if ($4 == right - 42) $4 = width - 42
                if ($5 == top - 42) $5 = height - 42
            }
            { print }
        ' "$def" >"$scratch/wide_$(basename "$def")"
    done
    expect_failure floorplan-outline-wide '^FAIL outline: die 300\.000 x 120\.000 um .*width/height outside' \
        python3 tests/check_floorplan.py --floorplan "$scratch/wide_$(basename "$floorplan_def")" \
        "${check_options[@]}" --placed "$scratch/wide_$(basename "$placed_def")" --settings flow/jcr/setup.tcl

    # The lower macros of the stacks either side of lane 0's stack channel trade places, each keeping its
    # orientation, so that both pin edges face a neighbour's back 0.6 um away.
    awk '
        BEGIN { other["u_coef0\\/u_bank_b_narrow\\/u_macro"] = "u_coef1\\/u_bank_b_narrow\\/u_macro"
                other["u_coef1\\/u_bank_b_narrow\\/u_macro"] = "u_coef0\\/u_bank_b_narrow\\/u_macro" }
        $1 == "COMPONENTS" || $1 == "END" { components = $1 == "COMPONENTS" }
        NR == FNR {
            if (components && $1 == "-" && ($2 in other)) spot[$2] = $7 " " $8
            next
        }
        components && $1 == "-" && ($2 in other) { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " spot[other[$2]] " )") }
        { print }
    ' "$placed_def" "$placed_def" >"$scratch/stacks.def"
    facing='u_coef0/u_bank_b_narrow/u_macro FN pins east, 0\.[0-9]+ um free up to u_coef1/u_bank_a_wide/u_macro'
    facing+='; u_coef1/u_bank_b_narrow/u_macro N pins west, 0\.[0-9]+ um free up to u_coef0/u_bank_b_wide/u_macro'
    expect_failure floorplan-stacks-swapped "^FAIL macro faces: .*[:;] $facing\$" \
        "${check[@]}" --placed "$scratch/stacks.def" --settings flow/jcr/setup.tcl

    # Lane 1's stack 1 um west into the stack channel s01, which leaves it 1 um narrower but still over the
    # 7 um that a pin edge needs. The cells in the channel are left unplaced, because the moved column's
    # halo would cover some of them and fail the halo item as well.
    awk '
        BEGIN { stack["u_coef1\\/u_bank_a_narrow\\/u_macro"]; stack["u_coef1\\/u_bank_b_narrow\\/u_macro"] }
        $1 == "COMPONENTS" || $1 == "END" { components = $1 == "COMPONENTS" }
        NR == FNR {
            if (components && $2 == "u_coef1\\/u_bank_b_narrow\\/u_macro") { west = $7; foot = $8 }
            next
        }
        components && $1 == "-" && ($2 in stack) { sub(/\( -?[0-9]+ /, "( " $7 - 1000 " ") }
        components && $1 == "-" && $3 !~ /^fakeram/ {
            for (field = 4; field < NF; field++)
                if ($field == "PLACED" || $field == "FIXED") break
            x = $(field + 2); y = $(field + 3)
            if (field < NF && x >= west - 10000 && x < west && y >= foot - 2270) $0 = "    - " $2 " " $3 " ;"
        }
        { print }
    ' "$placed_def" "$placed_def" >"$scratch/channel.def"
    expect_failure floorplan-channel-narrow \
        '^FAIL macro faces: .*: channel s01 7\.[0-9]+ um wide, needs 8\.056 \+/- 0\.1 um$' \
        "${check[@]}" --placed "$scratch/channel.def" --settings flow/jcr/setup.tcl

    # Lane 0's bank A wide macro upside down, its pins still facing the lane channel
    sed -E 's/^( *- u_coef0\\\/u_bank_a_wide\\\/[^ ]+ fakeram_256x128 .*\) )FN ;/\1S ;/' "$placed_def" \
        >"$scratch/upside_down.def"
    expect_failure floorplan-macro-upside-down \
        '^FAIL macro orientation: u_coef0/u_bank_a_wide/u_macro S, needs N or FN$' \
        "${check[@]}" --placed "$scratch/upside_down.def" --settings flow/jcr/setup.tcl
fi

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
