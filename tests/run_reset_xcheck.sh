#!/bin/sh
# Four-state simulation of jcr from reset with unknown data inputs; exits 1 unless it passes.
# FOUR_STATE_SIM is the four-state simulator command, called as: $FOUR_STATE_SIM TOP SOURCE...
# It defaults to the tool set-up's gate-level simulation hook, which serves RTL too.
# Arguments, if any, replace the design sources. A single design.json, such as a patched copy's, gives its
# design files instead, with the assertions bound into them, and the run then has a folder of its own.
set -u
cd "$(dirname "$0")/.."
build=build/tests/reset_xcheck
FOUR_STATE_SIM=${FOUR_STATE_SIM:-tools/gate_sim.sh}
sources=${*:-$(ls rtl/*.sv sim/fakeram*.v)}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ $# -eq 1 ] && [ "${1%.json}" != "$1" ]; then
    [ -f "$1" ] || { echo "RESET XCHECK FAIL: $1 not found"; exit 1; }
    sources="$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1") sim/fakeram*.v" \
        || exit 1
    build=${build}_$(dirname "$1" | sed 's|^build/||; s|/src$||; s|[/.]|_|g')
fi

rm -rf "$build"
mkdir -p "$build"
$FOUR_STATE_SIM reset_xcheck_tb $sources "$cells" tests/reset_xcheck_tb.sv > "$build/run.log" 2>&1
status=$?
grep -E "FAIL|PASS" "$build/run.log"
if [ $status -ne 0 ]; then
    grep -i "error" "$build/run.log" | head -5
    echo "RESET XCHECK FAIL: the simulator exited with $status"
    exit 1
fi
grep -q "^RESET XCHECK PASS" "$build/run.log" || exit 1
