#!/bin/sh
# The macro gate assertions on a bad design: the low-power revision with the 256x32 wrapper's gate enable
# lacking its reset term, so that bank B's narrow macro stays shut in reset, and the 256x64 wrapper's gate
# held open, so that the capture macros are clocked on every edge. Exits 0 only if a bench run then fails on
# both.
set -u
cd "$(dirname "$0")/.."
build=build/tests/gate_checks_bad
design=build/jcr_compact_lp/src/design.json
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! make --no-print-directory JCR_LAYOUT=compact_lp eco-source > /dev/null; then
    echo "gate checks, bad case: the revision's copy was not built"
    exit 1
fi
source_dir=$(dirname "$design")
if ! grep -q "jcr_gate_checks.sv" "$design"; then
    echo "gate checks, bad case: $design does not list the gate assertions"
    exit 1
fi

rm -rf "$build"
mkdir -p "$build"
sources=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['files']))")
for file in sram_256x32.sv sram_256x64.sv; do
    case $file in
        sram_256x32.sv) edit='s/(ce | rst)/(ce)/' ;;
        *) edit="s/(ce | rst)/(1'b1)/" ;;
    esac
    if ! sed -e "$edit" "$source_dir/rtl/$file" > "$build/$file" || cmp -s "$source_dir/rtl/$file" "$build/$file"; then
        echo "gate checks, bad case: the gate enable was not found in $source_dir/rtl/$file"
        exit 1
    fi
    case "$sources" in
        *"$source_dir/rtl/$file"*) sources=$(echo "$sources" | sed "s|$source_dir/rtl/$file|$build/$file|") ;;
        *) echo "gate checks, bad case: $design does not list $source_dir/rtl/$file"; exit 1 ;;
    esac
done
bench=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['bench']['files']))")
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module jcr_tb -Mdir "$build" \
        $sources sim/*.v "$cells" $bench > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "gate checks, bad case: build failed"
    exit 1
fi

# Every run starts with a core reset, so the first one should already show both faults.
shut="gate checks: .*u_bank_b_narrow\.u_gate_check: gate shut on an edge where the macro loads"
open_gate="gate checks: .*u_capture[0-3]\.u_gate_check: gate open on an edge where the macro neither loads"
for test in core_reset cal_reset; do
    "$build/Vjcr_tb" +test=$test +verilator+error+limit+1000 > "$build/$test.log" 2>&1
    if grep -q "$shut" "$build/$test.log" && grep -q "$open_gate" "$build/$test.log"; then
        echo "gate checks, bad case: test=$test fails on bank B's narrow gate shut in reset and on the capture gates held open, as it must"
        exit 0
    fi
done
echo "gate checks, bad case: FAIL, no run caught both bank B's narrow gate shut in reset and the capture gates held open"
exit 1
