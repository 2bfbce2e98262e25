#!/usr/bin/env bash
# The project's test command: function, own checks, the flow to GDS with its checks and the early sign-off, ECO 1
# on that layout as far as its routed database, ECO 2 on ECO 1's, the compact derivative and its low-power
# revision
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

# Steps in the background, one after the other, each with its log and status in build/ci; collect waits for
# them and counts them. The simulations and the early sign-off runs overlap the flow this way.
background=()

background_steps() {
    mkdir -p build/ci
    (
        while [ $# -gt 0 ]; do
            local name=$1
            local command=$2
            shift 2
            local started=$SECONDS
            eval "$command" >"build/ci/$name.out" 2>&1
            echo "$? $((SECONDS - started))" >"build/ci/$name.status"
        done
    ) &
    while [ $# -gt 0 ]; do
        background+=("$1")
        rm -f "build/ci/$1.status"
        shift 2
    done
}

collect() {
    wait
    local name status seconds
    for name in "${background[@]}"; do
        echo "=== $name: ran in the background, log build/ci/$name.out"
        tail -n 40 "build/ci/$name.out" 2>/dev/null
        if [ -f "build/ci/$name.status" ] && read -r status seconds <"build/ci/$name.status" && [ "$status" = 0 ]; then
            passed=$((passed + 1))
            echo "=== $name: pass ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "=== $name: FAIL (${seconds:-?} s)"
        fi
    done
    background=()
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
step path-classes-cases bash tests/run_path_classes_cases.sh
step dropin-cases make dropin-check-bad
step lp-source make JCR_LAYOUT=compact_lp eco-source
background_steps \
    function "signoff_step signoff/jcr.toml build/signoff/ci-function --only lock,design,bench,coverage,mutants" \
    divider-phase "bash tests/run_divider_phase.sh" \
    copy-checks-bad "bash tests/run_copy_checks_bad.sh" \
    reset-xcheck "bash tests/run_reset_xcheck.sh"
# The low-power revision's bench with its gate assertions, their bad case, the sign-off's surviving gate
# mutant in the RTL bench, and its four-state reset check
background_steps \
    lp-function "signoff_step signoff/jcr_compact_lp.toml build/signoff/ci-lp-function --only lock,design,bench" \
    lp-reset-xcheck "bash tests/run_reset_xcheck.sh build/jcr_compact_lp/src/design.json" \
    gate-checks-bad "bash tests/run_gate_checks_bad.sh" \
    gate-open-mutant "bash tests/run_gate_open_mutant.sh"
# The compact derivative builds from its own copy of the patched RTL on the other cores, beside the rest, and
# its low-power revision is made on its routed layout.
background_steps \
    compact-source "make JCR_LAYOUT=compact eco-source" \
    compact-flow "make JCR_LAYOUT=compact gds PNR_CPUS=8-14" \
    lp-flow "make JCR_LAYOUT=compact_lp gds PNR_CPUS=8-14" \
    lp-route "make JCR_LAYOUT=compact_lp route-check PNR_CPUS=8-14" \
    lp-equiv "make JCR_LAYOUT=compact_lp equiv PNR_CPUS=8-14" \
    lp-early "signoff_step signoff/jcr_compact_lp.toml build/signoff/ci-early-lp --early build/jcr_compact_lp/final.def" \
    compact-early "signoff_step signoff/jcr_compact.toml build/signoff/ci-early-compact --early build/jcr_compact/place.def" \
    compact-route "make JCR_LAYOUT=compact route-check PNR_CPUS=8-14" \
    compact-equiv "make JCR_LAYOUT=compact equiv PNR_CPUS=8-14"
step flow make gds
background_steps \
    early "signoff_step signoff/jcr.toml build/signoff/ci-early --early build/jcr/place.def" \
    early-1600 "signoff_step signoff/jcr_1600.toml build/signoff/ci-early-1600 --early build/jcr/place.def"
step route make route-check
step clocks make clock-report CLOCK_STAGE=final
step vt-share python3 tests/check_vt_share.py build/jcr/final.def
step route-cases python3 tests/check_route.py --self-test
step equiv make equiv
step floorplan-scan bash tests/run_checks.sh build/jcr/scan_swap.def build/jcr/place.def build/jcr/place.v build/jcr/scan_chains.txt

# ECO 1: its copy's equivalence, on its routed database, which ECO 2 starts from. Its bench runs in ECO 2's,
# which holds every ECO 1 test, and its route and frozen checks in the release's second target.
step eco1-source make JCR_ECO=eco1 eco-source
step eco1-model make JCR_ECO=eco1 eco-model
step eco1-flow make JCR_ECO=eco1 final
step eco1-equiv make JCR_ECO=eco1 equiv

# ECO 2: the patched copy's bench, the metal-only stage on ECO 1's layout, its routing, equivalence and frozen
# table
step eco2-source make JCR_ECO=eco2 eco-source
step eco2-model make JCR_ECO=eco2 eco-model
step eco2-function signoff_step signoff/jcr_eco2.toml build/signoff/ci-eco2-function --only lock,design,bench
step eco2-flow make JCR_ECO=eco2 gds
step eco2-route make JCR_ECO=eco2 route-check
step eco2-equiv make JCR_ECO=eco2 equiv
step eco2-frozen signoff_step signoff/jcr_eco2.toml build/signoff/ci-eco2-frozen --only frozen
collect

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
