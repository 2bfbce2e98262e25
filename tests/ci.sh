#!/usr/bin/env bash
# The project's test command: function, own checks, the flow to GDS with its checks and the early sign-off, and
# ECO 1 on that layout
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# Verdict lines that count: SIGNOFF OPEN or PARTIAL pass, anything else fails
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    local log="build/ci/$(basename "$out").log"
    mkdir -p build/ci
    signoff run "$config" "$@" --out "$out" >"$log" 2>&1
    local status=$?
    tail -n 40 "$log"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ $status -eq 0 ]
}

step model python3 -m pytest -q tests/test_model.py
step vectors python3 model/make_vectors.py --check
step function signoff_step signoff/jcr.toml build/signoff/ci-function --only lock,design,bench,coverage,mutants
step divider-phase bash tests/run_divider_phase.sh
step copy-checks-bad bash tests/run_copy_checks_bad.sh
step path-classes-cases bash tests/run_path_classes_cases.sh
step reset-xcheck bash tests/run_reset_xcheck.sh
step flow make gds
step route make route-check
step clocks make clock-report CLOCK_STAGE=final
step vt-share python3 tests/check_vt_share.py build/jcr/final.def
step route-cases python3 tests/check_route.py --self-test
step equiv make equiv
step early signoff_step signoff/jcr.toml build/signoff/ci-early --early build/jcr/place.def
step early-1600 signoff_step signoff/jcr_1600.toml build/signoff/ci-early-1600 --early build/jcr/place.def
step floorplan-scan bash tests/run_checks.sh build/jcr/scan_swap.def build/jcr/place.def build/jcr/place.v build/jcr/scan_chains.txt

# ECO 1: the patched copy's bench, the ECO stage on the layout routed above, its routing and equivalence
step eco-source make JCR_ECO=eco1 eco-source
step eco-model make JCR_ECO=eco1 eco-model
step eco-function signoff_step signoff/jcr_eco1.toml build/signoff/ci-eco-function --only lock,design,bench
step eco-flow make JCR_ECO=eco1 gds
step eco-route make JCR_ECO=eco1 route-check
step eco-equiv make JCR_ECO=eco1 equiv
step eco-frozen signoff_step signoff/jcr_eco1.toml build/signoff/ci-eco-frozen --only frozen

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
