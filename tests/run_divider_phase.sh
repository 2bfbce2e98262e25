#!/bin/sh
# Phase of clk_half and clk_quarter after the core reset; exits 1 unless the simulation passes.
# Arguments, if any, replace the clock generator sources (rtl/clkgen.sv rtl/clock_gate.sv rtl/sync_2ff.sv).
set -u
cd "$(dirname "$0")/.."
build=build/tests/divider_phase
sources=${*:-rtl/clkgen.sv rtl/clock_gate.sv rtl/sync_2ff.sv}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module divider_phase_tb -Mdir "$build" \
        $sources "$cells" tests/divider_phase_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "divider phase: build failed"
    exit 1
fi
"$build/Vdivider_phase_tb" > "$build/run.log" 2>&1
grep -E "FAIL|PASS" "$build/run.log"
grep -q "^DIVIDER PHASE PASS" "$build/run.log" || exit 1
