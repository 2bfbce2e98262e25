#!/bin/sh
# The sign-off's surviving mutant of the macro gates, in the RTL bench with the gate assertions: the 256x32
# wrapper's gate enable held at 1 (the draw's change is to lane 2's bank A narrow macro alone; here every
# 256x32 wrapper has it, and only errors of that instance's checker count). The sign-off's mutant check
# simulates the synthesized copy, in which the checkers bound into the wrappers are gone. Exits 0 only if
# test=parity reports that gate open on an edge where the macro neither loads nor is in reset or shift.
set -u
cd "$(dirname "$0")/.."
build=build/tests/gate_open_mutant
design=build/jcr_compact_lp/src/design.json
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! make --no-print-directory JCR_LAYOUT=compact_lp eco-source > /dev/null; then
    echo "gate open mutant: the revision's copy was not built"
    exit 1
fi
source_dir=$(dirname "$design")
if ! grep -q "jcr_gate_checks.sv" "$design"; then
    echo "gate open mutant: $design does not list the gate assertions"
    exit 1
fi

rm -rf "$build"
mkdir -p "$build"
sources=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['files']))")
file=sram_256x32.sv
if ! sed -e "s/(ce | rst)/(1'b1)/" "$source_dir/rtl/$file" > "$build/$file" || cmp -s "$source_dir/rtl/$file" "$build/$file"; then
    echo "gate open mutant: the gate enable was not found in $source_dir/rtl/$file"
    exit 1
fi
case "$sources" in
    *"$source_dir/rtl/$file"*) sources=$(echo "$sources" | sed "s|$source_dir/rtl/$file|$build/$file|") ;;
    *) echo "gate open mutant: $design does not list $source_dir/rtl/$file"; exit 1 ;;
esac
bench=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['bench']['files']))")
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module jcr_tb -Mdir "$build" \
        $sources sim/*.v "$cells" $bench > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "gate open mutant: build failed"
    exit 1
fi

# Lane 2's bank A is the shadow bank after a swap, with its chip enable low between the engine's accesses
"$build/Vjcr_tb" +test=parity +verilator+error+limit+100000 > "$build/parity.log" 2>&1
status=$?
hits=$(grep -c "gate checks: .*u_coef2\.u_bank_a_narrow\.u_gate_check: gate open on an edge where the macro neither loads" \
    "$build/parity.log")
if [ "$status" -ne 0 ] && [ "$hits" -gt 0 ]; then
    echo "gate open mutant: test=parity fails (exit $status), $hits errors of lane 2's bank A narrow gate open, as it must"
    exit 0
fi
echo "gate open mutant: FAIL, test=parity exit $status with $hits errors of lane 2's bank A narrow gate open"
exit 1
