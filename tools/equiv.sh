#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL, by eqcheck: tools/equiv.sh BUILD_DIR [--broken]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != --broken ]; }; then
    echo "usage: tools/equiv.sh BUILD_DIR [--broken]" >&2
    exit 2
fi
build=$1
broken=${2:-}
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-1200}
netlist=$build/final.v
stages=$build/stages
for input in "$netlist" "$stages/hints.lec"; do
    [ -s "$input" ] || { echo "FAIL equivalence: $input is missing"; exit 1; }
done

# Work folder
# eqcheck refuses any path through a symbolic link (build/ is one in the main tree) and inputs in its
# working folder, so it runs in the resolved folder with its inputs one level below.
work=$(realpath "$build")/equiv${broken:+_broken}
rm -rf "$work"
mkdir -p "$work/in"

# Settings of the flow
settings=$(tclsh <<'TCL'
source flow/jcr/setup.tcl
puts $top
puts [join $rtl_files]
puts [join [corner_libs $slow_corner]]
puts [join $macros]
TCL
)
{ read -r top; read -r rtl_line; read -r lib_line; read -r macro_line; } <<<"$settings"
read -r -a rtl_files <<<"$rtl_line"
read -r -a libs <<<"$lib_line"
read -r -a macros <<<"$macro_line"
scan_outputs=scan_out

# Reference from the RTL
# The scan outputs are tied off in the RTL and stitched only in the layout, so they go from both sides.
ref_args=(--top "$top" --remove-port "$scan_outputs" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for macro in "${macros[@]}"; do
    ref_args+=(--blackbox "$macro")
done
if ! gatesyn ref "${ref_args[@]}" "${rtl_files[@]}" >"$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    echo "FAIL equivalence: the reference was not written"
    exit 1
fi
if grep -q '^stop' "$work/in/ref.findings"; then
    grep '^stop' "$work/in/ref.findings"
    echo "FAIL equivalence: the reference was stopped"
    exit 1
fi
grep -Ev '^(wire|memory|module|file|box) ' "$work/in/ref.findings" || true

# Netlist copy
# Fill and tap cells have no pins and no Liberty view, so they are dropped. The scan outputs become
# internal wires.
awk -v port="$scan_outputs" '
    /^module / { header = 1 }
    header && $1 == port "," { removed++; next }
    header && /\);$/ { header = 0 }
    $1 == "output" && $NF == port ";" { $1 = "wire"; print " " $0; removed++; next }
    /^ (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[RLS]+ [A-Za-z0-9_]+ \(\);$/ { next }
    { print }
    END { if (removed != 2) exit 1 }
' "$netlist" >"$work/in/net.v" || { echo "FAIL equivalence: $scan_outputs not found in the ports of $netlist"; exit 1; }

# A metal-only ECO's spare flops take the names of the RTL registers that they hold, which the ECO stage
# records, so that eqcheck pairs them by name. A name changes no function.
registers=$build/reports/eco_change.registers.txt
if [ -f "$registers" ]; then
    while read -r spare register; do
        case $spare in \#*|"") continue ;; esac
        count=$(grep -c "^ [A-Za-z0-9_]* $spare (" "$work/in/net.v" || true)
        [ "$count" = 1 ] || { echo "FAIL equivalence: spare $spare found $count times in the netlist"; exit 1; }
        sed -i "s|^\( [A-Za-z0-9_]*\) $spare (|\1 \\\\$register  (|" "$work/in/net.v"
        grep -qF " \\$register  (" "$work/in/net.v" || { echo "FAIL equivalence: $spare not renamed"; exit 1; }
        echo "spare $spare holds $register"
    done <"$registers"
fi

# Known fault: the output buffer of corr_data[0] turned into an inverter
if [ -n "$broken" ]; then
    line=$(grep -n -B1 '^ *\.Y(corr_data\[0\]));$' "$work/in/net.v" | head -n 1 | cut -d- -f1)
    [ -n "$line" ] || { echo "FAIL equivalence: no driver of corr_data[0] found"; exit 1; }
    sed -i -E "${line}s/^ BUF[a-z0-9]+_ASAP7_75t_([RL]) / INVx2_ASAP7_75t_\1 /" "$work/in/net.v"
    sed -n "${line}p" "$work/in/net.v" | grep -q '^ INVx2_' || { echo "FAIL equivalence: corr_data[0] has no output buffer"; exit 1; }
    echo "broken: $(sed -n "${line}p" "$work/in/net.v")"
fi

cp -r "$stages" "$work/in/stages"

# Job file
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/equiv.yaml.in >"$work/job.yaml"

# Proof
# Only exit 0 is a pass: 1 is a difference, 2 an undecided point or the budget spent, 3 to 5 a refused input.
cd "$work"
set +e
timeout $((budget + 300)) eqcheck --config job.yaml >eqcheck.out 2>&1
status=$?
set -e
grep -E 'Verdict|difference' eqcheck.out | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' | tail -n 20 || true
if [ $status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then
    echo "FAIL equivalence: eqcheck exit $status (log $work/eqcheck.log)"
    exit 1
fi
echo "PASS equivalence: $netlist"
