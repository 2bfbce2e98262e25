#!/bin/sh
# Four-state simulation of jcr from reset with unknown data inputs; exits 1 unless it passes.
# FOUR_STATE_SIM is the four-state simulator command, called as: $FOUR_STATE_SIM TOP SOURCE...
# It defaults to the tool set-up's gate-level simulation hook, which serves RTL too.
# Arguments, if any, replace the design sources.
set -u
cd "$(dirname "$0")/.."
build=build/tests/reset_xcheck
FOUR_STATE_SIM=${FOUR_STATE_SIM:-tools/gate_sim.sh}
sources=${*:-$(ls rtl/*.sv sim/fakeram*.v)}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rm -rf "$build"
mkdir -p "$build"
$FOUR_STATE_SIM reset_xcheck_tb $sources "$cells" tests/reset_xcheck_tb.sv > "$build/run.log" 2>&1
grep -E "FAIL|PASS" "$build/run.log"
grep -q "^RESET XCHECK PASS" "$build/run.log" || exit 1
