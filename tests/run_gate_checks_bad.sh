#!/bin/sh
# The macro gate assertions on a bad design: the low-power revision with the 256x32 wrapper's gate enable
# lacking its reset term, so that bank B's narrow macro stays shut in reset. Exits 0 only if a bench run then
# fails on them.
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
sed -e 's/(ce | rst)/(ce)/' "$source_dir/rtl/sram_256x32.sv" > "$build/sram_256x32.sv"
if cmp -s "$source_dir/rtl/sram_256x32.sv" "$build/sram_256x32.sv"; then
    echo "gate checks, bad case: the gate enable was not found in $source_dir/rtl/sram_256x32.sv"
    exit 1
fi
sources=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['files']))" \
    | sed "s|$source_dir/rtl/sram_256x32.sv|$build/sram_256x32.sv|")
case "$sources" in
    *"$build/sram_256x32.sv"*) ;;
    *) echo "gate checks, bad case: $design does not list $source_dir/rtl/sram_256x32.sv"; exit 1 ;;
esac
bench=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['bench']['files']))")
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module jcr_tb -Mdir "$build" \
        $sources sim/*.v "$cells" $bench > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "gate checks, bad case: build failed"
    exit 1
fi

# Every run starts with a core reset, so the first one should already fail.
for test in core_reset cal_reset; do
    "$build/Vjcr_tb" +test=$test > "$build/$test.log" 2>&1
    if grep -q "gate checks: .*u_bank_b_narrow\.u_gate_check: gate shut on an edge where the macro loads" "$build/$test.log"; then
        echo "gate checks, bad case: test=$test fails on bank B's narrow gate shut in reset, as it must"
        exit 0
    fi
done
echo "gate checks, bad case: FAIL, no run caught bank B's narrow gate shut in reset"
exit 1
