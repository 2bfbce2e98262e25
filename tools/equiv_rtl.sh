#!/usr/bin/env bash
# Equivalence of the low-power revision's RTL copy with release 1.3's, by eqcheck: tools/equiv_rtl.sh [--broken reset|gate]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 0 ] && { [ $# -ne 2 ] || [ "$1" != --broken ] || { [ "$2" != reset ] && [ "$2" != gate ]; }; }; then
    echo "usage: tools/equiv_rtl.sh [--broken reset|gate]" >&2
    exit 2
fi
broken=${2:-}
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-1200}

# Settings of both copies
layout_settings() {
    JCR_LAYOUT=$1 tclsh <<'TCL'
source flow/jcr/setup.tcl
puts $top
puts [join $rtl_files]
puts [join [corner_libs $slow_corner]]
puts [join $macros]
puts $clock_gate_count
TCL
}
{ read -r top; read -r release_line; read -r lib_line; read -r macro_line; read -r _; } < <(layout_settings compact)
{ read -r _; read -r revision_line; read -r _; read -r _; read -r gate_count; } < <(layout_settings compact_lp)
read -r -a release_rtl <<<"$release_line"
read -r -a revision_rtl <<<"$revision_line"
read -r -a libs <<<"$lib_line"
read -r -a macros <<<"$macro_line"
if [ -z "$top" ] || [ -z "$gate_count" ] || [ ${#release_rtl[@]} -eq 0 ] || [ ${#revision_rtl[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ]; then
    echo "FAIL equivalence: the settings of flow/jcr/setup.tcl were not read"
    exit 1
fi
for input in "${release_rtl[@]}" "${revision_rtl[@]}"; do
    [ -s "$input" ] || { echo "FAIL equivalence: $input is missing (make JCR_LAYOUT=compact eco-source, and compact_lp)"; exit 1; }
done

# Work folder
# eqcheck refuses any path through a symbolic link and inputs in its working folder.
work=$(realpath build)/jcr_compact_lp/equiv_rtl${broken:+_broken_$broken}
rm -rf "$work"
mkdir -p "$work/in"

# Known faults in a copy of the revision
# reset: mu_shift comes out of reset at all ones. gate: the capture macros' gate ignores the reset.
if [ -n "$broken" ]; then
    mkdir "$work/rtl"
    cp "${revision_rtl[@]}" "$work/rtl/"
    if [ "$broken" = reset ]; then
        file=$work/rtl/apb_regs.sv
        old="mu_shift <= '0;"
        new="mu_shift <= '1;"
        edit="s/$old/$new/"
    else
        file=$work/rtl/sram_256x64.sv
        old=".enable      (ce | rst),"
        new=".enable      (ce),"
        edit="s/\\$old/$new/"
    fi
    [ "$(grep -cF "$old" "$file")" = 1 ] || { echo "FAIL equivalence: '$old' not found once in $file"; exit 1; }
    sed -i "$edit" "$file"
    grep -qF "$new" "$file" && ! grep -qF "$old" "$file" || { echo "FAIL equivalence: $file not changed"; exit 1; }
    echo "broken: $(basename "$file"): $new"
    revision_rtl=("$work"/rtl/*.sv)
fi

# References of both copies
reference() {
    local name=$1
    shift
    local args=(--top "$top" --findings "$work/in/$name.findings" -o "$work/in/$name.v")
    for lib in "${libs[@]}"; do
        args+=(--lib "$lib")
    done
    for macro in "${macros[@]}"; do
        args+=(--blackbox "$macro")
    done
    if ! gatesyn ref "${args[@]}" "$@" >"$work/ref_$name.log" 2>&1; then
        tail -n 20 "$work/ref_$name.log"
        echo "FAIL equivalence: the reference of the $name copy was not written"
        exit 1
    fi
    if grep -q '^stop' "$work/in/$name.findings"; then
        grep '^stop' "$work/in/$name.findings"
        echo "FAIL equivalence: the reference of the $name copy was stopped"
        exit 1
    fi
    grep -Ev '^(wire|memory|module|file|box) ' "$work/in/$name.findings" | sed "s|^|$name: |" || true
}
reference release "${release_rtl[@]}"
reference revision "${revision_rtl[@]}"

# Netlist of the revision
# eqcheck takes a word-level reference as golden only, so the revision enters as a netlist of its own
# synthesis, with every register kept under its RTL name. The first job proves it against the revision's
# reference.
synthesis=(
    "read_liberty ${libs[*]}"
    "set_thread_count $threads"
    "set_register_policy keep"
    "set_keep_registers"
    "set_design_rules -same_polarity"
    "read_rtl -top $top ${revision_rtl[*]}"
    "set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]"
    "if {[llength \$gates] != $gate_count} { error \"expected $gate_count clock gates, found [llength \$gates]\" }"
    "set_dont_touch \$gates"
    "synthesize -provable -effort low -stages $work/in/stages"
    "write_netlist $work/in/revision_net.v"
)
if ! gatesyn -e "${synthesis[@]}" >"$work/synth.log" 2>&1 || [ ! -s "$work/in/revision_net.v" ]; then
    tail -n 20 "$work/synth.log"
    echo "FAIL equivalence: the revision's netlist was not written"
    exit 1
fi

# Copies with the macro clock pins open
# eqcheck leaves an open pin of a box out of the comparison. The revision clocks each macro through its
# own gate, so these pins differ from release 1.3's by design, and the third job compares them instead.
macro_pattern="^ *($(IFS='|'; echo "${macros[*]}")) "
macro_count=$(grep -cE "$macro_pattern" "$work/in/release.v" || true)
[ "$macro_count" -gt 0 ] || { echo "FAIL equivalence: no macro found in the release's reference"; exit 1; }
open_clocks() {
    awk -v pattern="$macro_pattern" -v count="$macro_count" '
        $0 ~ pattern { inside = 1 }
        inside && sub(/\.clk\([^)]*\)/, ".clk()") { opened++ }
        inside && /\);/ { inside = 0 }
        { print }
        END { if (opened != count) exit 1 }
    ' "$1" >"$2" || { echo "FAIL equivalence: $macro_count macro clock pins not found in $1"; exit 1; }
}
open_clocks "$work/in/release.v" "$work/in/release_open.v"
open_clocks "$work/in/revision_net.v" "$work/in/revision_net_open.v"
mkdir "$work/in/stages_open"
cp "$work"/in/stages/*.lec "$work"/in/stages/*.txt "$work/in/stages_open/"
for stage in "$work"/in/stages/*.v; do
    open_clocks "$stage" "$work/in/stages_open/$(basename "$stage")"
done

# Release 1.3 with the revision's gates
# Each macro's clock goes through a gate enabled by its chip enable or core_rst, with scan_en as test
# enable, as in the revision's wrappers. The gate takes the wrapper's cell name, so that the two pair.
grep -q '^  wire core_rst;$' "$work/in/release.v" || { echo "FAIL equivalence: no core_rst in the release's reference"; exit 1; }
awk -v pattern="$macro_pattern" -v count="$macro_count" '
    $0 ~ pattern {
        inside = 1
        text = ""
        wrapper = $2
        sub(/\.u_macro$/, "", wrapper)
    }
    inside {
        text = text $0 "\n"
        if (match($0, /\.clk\([^)]*\)/)) clock = substr($0, RSTART + 5, RLENGTH - 6)
        if (match($0, /\.ce_in\([^)]*\)/)) enable = substr($0, RSTART + 7, RLENGTH - 8)
        if ($0 !~ /\);/) next
        inside = 0
        if (clock == "" || enable == "") exit 1
        printf "  wire %s.gate_enable ;\n  wire %s.macro_clk ;\n", wrapper, wrapper
        printf "  OR2x2_ASAP7_75t_R %s.gate_or  (.A(%s), .B(core_rst), .Y(%s.gate_enable ));\n", wrapper, enable, wrapper
        printf "  ICGx1_ASAP7_75t_R %s.u_gate.u_cell  (.CLK(%s), .ENA(%s.gate_enable ), .SE(scan_en), .GCLK(%s.macro_clk ));\n",
            wrapper, clock, wrapper, wrapper
        sub(/\.clk\([^)]*\)/, ".clk(" wrapper ".macro_clk )", text)
        printf "%s", text
        gated++
        clock = enable = ""
        next
    }
    { print }
    END { if (gated != count) exit 1 }
' "$work/in/release.v" >"$work/in/release_gated.v" || { echo "FAIL equivalence: gates not added to the release's reference"; exit 1; }
for name in release_open release_gated; do
    cp "$work/in/release.v.boxes" "$work/in/$name.v.boxes"
done

# Jobs
# The settings are those of the netlist's job, with other inputs, hints and reports.
lib_list=$(printf "'%s', " "${libs[@]}")
jobs=(
    "revision revision revision_net.v stages"
    "release release_open revision_net_open.v stages_open"
    "gated release_gated revision_net.v stages"
)
for job in "${jobs[@]}"; do
    read -r name golden candidate hints <<<"$job"
    sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
        -e "s|'in/ref.v', 'in/ref.v.boxes'|'in/$golden.v', 'in/$golden.v.boxes'|" \
        -e "s|'in/net.v', 'in/ref.v.boxes'|'in/$candidate', 'in/$golden.v.boxes'|" \
        -e "s|'in/stages'|'in/$hints'|" -e "s|'report.json'|'report_$name.json'|" -e "s|'eqcheck.log'|'eqcheck_$name.log'|" \
        tools/equiv.yaml.in >"$work/job_$name.yaml"
    if grep -qE "@|in/ref\.v|in/net\.v" "$work/job_$name.yaml" \
        || [ "$(grep -cE "in/$golden\.v'|in/$candidate'|in/$hints'|report_$name|eqcheck_$name" "$work/job_$name.yaml")" != 5 ]; then
        echo "FAIL equivalence: job $name not written from tools/equiv.yaml.in"
        exit 1
    fi
done

# Proofs
# Only exit 0 is a pass: 1 is a difference, 2 an undecided point or the budget spent, 3 to 5 a refused input.
cd "$work"
failed=0
declare -A box_pins
for job in "${jobs[@]}"; do
    read -r name _ <<<"$job"
    set +e
    timeout $((budget + 300)) eqcheck --config "job_$name.yaml" >"eqcheck_$name.out" 2>&1
    status=$?
    set -e
    grep -E 'Verdict|difference' "eqcheck_$name.out" | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' | tail -n 20 || true
    counts=$(python3 -c '
import json, sys
counted = json.load(open(sys.argv[1]))["counted"]
print(counted["outputs_compared"], counted["box_pins_compared"])
' "report_$name.json" 2>/dev/null) || counts="? ?"
    read -r outputs pins <<<"$counts"
    box_pins[$name]=$pins
    if [ $status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' "eqcheck_$name.out"; then
        echo "FAIL equivalence $name: eqcheck exit $status (log $work/eqcheck_$name.log)"
        failed=1
    else
        echo "PASS equivalence $name: $outputs outputs and $pins macro pins compared"
    fi
done

# The open clock pins are the only ones left out
if [ "${box_pins[release]}" = "?" ] || [ "${box_pins[gated]}" = "?" ] \
    || [ $((${box_pins[gated]} - ${box_pins[release]})) -ne "$macro_count" ]; then
    echo "FAIL equivalence: the release job compared ${box_pins[release]} macro pins, not ${box_pins[gated]} less $macro_count"
    failed=1
fi
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "PASS equivalence: the revision's RTL with release 1.3's, macro clock pins against the gated model"
