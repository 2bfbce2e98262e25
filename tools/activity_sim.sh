#!/usr/bin/env bash
# Activity of a bench run with poppy: tools/activity_sim.sh SAIF FROM TIMESCALE SCOPE TOP FILES_AND_PLUSARGS...
# Writes SAIF for the instance SCOPE (dotted path) from FROM, in simulator ticks, to the end of the run.
set -euo pipefail
[ $# -ge 6 ] || { echo "usage: tools/activity_sim.sh SAIF FROM TIMESCALE SCOPE TOP FILES_AND_PLUSARGS..." >&2; exit 2; }
saif=$1
from=$2
timescale=$3
scope=$4
top=$5
shift 5

# Unpacked arrays are left out of the activity unless +vcd_arrays is given, and registers such as the
# calibration gradients are unpacked arrays. The seed is fixed so that runs from different start times
# see the same traffic.
exec poppy sim --top "$top" --timescale "$timescale" --seed 1 \
    --activity "$saif" --activity-scope "$scope" --activity-from "$from" +vcd_arrays "$@"
