#!/usr/bin/env bash
# Gate-level simulation with poppy: tools/gate_sim.sh TOP FILES_AND_PLUSARGS...
# Four-state from X with the cells' specify blocks off. poppy exits 1 on $error, $fatal or a failed assertion.
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: tools/gate_sim.sh TOP FILES_AND_PLUSARGS..." >&2; exit 2; }
top=$1
shift
exec poppy sim --top "$top" -nospecify "$@"
