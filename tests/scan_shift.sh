#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: scan_shift.sh NETLIST CHAIN_LIST [--broken]
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tests/scan_shift.sh NETLIST CHAIN_LIST [--broken]" >&2
    exit 2
}
[ $# -ge 2 ] && [ $# -le 3 ] || usage
netlist=$1
chain_list=$2
broken=${3:-}
[ -z "$broken" ] || [ "$broken" = --broken ] || usage
for file in "$netlist" "$chain_list"; do
    [ -s "$file" ] || { echo "scan shift: FAIL, $file is missing or empty" >&2; exit 1; }
done
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
[ -d "$models" ] || { echo "scan shift: FAIL, no cell models in $models" >&2; exit 1; }

# Chain lengths
chain_count=$(awk '!/^#/ { print $1 }' "$chain_list" | sort -un | wc -l)
if [ "$chain_count" -ne 8 ]; then
    echo "scan shift: FAIL, $chain_list lists $chain_count chains, not 8" >&2
    exit 1
fi
length_args=$(awk '!/^#/ { count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' \
    "$chain_list")

work=${SCAN_SHIFT_DIR:-build/scan_shift}
mkdir -p "$work"

# Broken chain
# Chain 0 loses its second flop: the SI of the third is moved onto the QN net of the first. The chain
# is then one flop shorter than listed, so its bits arrive an edge early and inverted, and about half miss.
if [ -n "$broken" ]; then
    scratch=$(mktemp -d /tmp/scan_shift.XXXXXX)
    trap 'rm -rf "$scratch"' EXIT
    first=$(awk '$1 == 0 && $2 == 0 { print $3 }' "$chain_list")
    third=$(awk '$1 == 0 && $2 == 2 { print $3 }' "$chain_list")
    python3 - "$netlist" "$first" "$third" "$scratch/broken.v" <<'EOF'
import re
import sys

source, first, third, target = sys.argv[1:]
text = open(source).read()


def instance(name):
    plain = name.replace("\\", "")
    pattern = r"\n\s*\w+\s+" + (re.escape("\\" + plain) + r"\s" if not re.fullmatch(r"\w+", plain)
                                 else re.escape(plain) + r"\b") + r"\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"scan shift: instance {plain} is not in the netlist")
    return match


qn_net = re.search(r"\.QN\(([^()]*)\)", instance(first).group(1)).group(1).strip()
if qn_net.startswith("\\"):
    qn_net += " "
body = instance(third)
si = re.search(r"\.SI\(([^()]*)\)", body.group(1))
start = body.start(1) + si.start(1)
end = body.start(1) + si.end(1)
print(f"scan shift: SI of {third.replace(chr(92), '')} moved from {si.group(1).strip()} to {qn_net}")
open(target, "w").write(text[:start] + qn_net + text[end:])
EOF
    netlist=$scratch/broken.v
fi

# Cell models
# The kit has models of the RVT cells only. LVT and SLVT cells behave the same, so renamed copies are
# made for the build, and the UDPs that all copies hold stay guarded by the kit's own defines.
flavours=$work/flavours
rm -rf "$flavours"
mkdir -p "$flavours"
for flavour in L SL; do
    for model in "$models"/asap7sc7p5t_*_RVT_*.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >"$flavours/${flavour}_$(basename "$model")"
    done
done

# Simulation
# The kit's models hold each flop in a UDP behind its own delayed clock, so a zero-delay simulator that
# orders these events freely shifts through several flops on one edge. The four-state simulator keeps
# the order of the standard and runs the models as they are.
# shellcheck disable=SC2086
tools/gate_sim.sh scan_shift_tb tests/scan_shift_tb.sv "$netlist" "$models"/asap7sc7p5t_*_RVT_*.v \
    "$flavours"/*.v "$models"/empty.v sim/fakeram*.v $length_args | tee "$work/run.log"
grep -q '^scan shift: PASS' "$work/run.log"
