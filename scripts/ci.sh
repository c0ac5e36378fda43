#!/usr/bin/env bash
# Steps of the continuous-integration run; each is a make target or a
# sign-off call, and the run fails if any step fails.
set -u
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-22s PASS %5d s\n' "$name" $((SECONDS - start)) | tee -a "$results"
    else
        failed=$((failed + 1))
        printf '%-22s FAIL %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log" | tee -a "$results"
        tail -25 "$log"
    fi
}

# Two lanes run side by side. The second owns synthesis and the flow, and
# every step that reads their results; the first needs neither.
function_lane() {
    # lock, design, bench, mutants and coverage, on the bench copies
    step bench-copies make bench-src
    step function signoff run signoff/mansoura_ae.toml --only lock,design,bench,mutants,coverage \
        --out build/ci/function -j 8

    # the bench and its unit checks, each also on its bad input
    step unit-checks make bench
    step unit-checks-case make -j 3 bench-unit-faults
    step reset-write make bench-reset-write
    step reset-write-case make bench-reset-write-fault
    step reset-write-handshake-case make bench-reset-write-handshake-fault
    step reset-write-clock make bench-reset-write-clock-faults
}

flow_lane() {
    # flow through global placement, with its gate on endpoints, constraints,
    # macros and supplies, and the floorplan and scan rules
    step flow make ci-flow

    # the spare groups on the legalized placement, and their bad inputs
    step place make place
    step spares make check-spares SPARES_DEF=build/flow/8_place.def
    step spares-case make check-spares-case SPARES_DEF=build/flow/8_place.def

    # the last netlist of that flow against the RTL
    step equivalence make equivalence-flow
    step equivalence-case make equivalence-case

    # constraints and taps on the placed DEF
    step early signoff run signoff/mansoura_ae.toml --early build/flow/7_stitch.def \
        --out build/ci/early -j 4

    # the project's own checks, each also on its bad input
    step four-state make xcheck
    step four-state-netlist make xcheck-synth
    step four-state-case make xcheck-fault
    step proof make sequential-equivalence PROOF_JOBS=6
    step proof-case make sequential-equivalence-case PROOF_JOBS=6
    step clock-report-case make clock-report-case
    step period make check-period
    step period-case make check-period-case
    step lib-budgets-case make lib-budgets-case
    step picture-case make picture-case
    step lef-compare-case make lef-compare-case
    step floorplan-case make check-floorplan-case
    step slvt-share make slvt-share SCAN_DEF=build/flow/7_stitch.def
    step slvt-share-case make slvt-share-case
    step scan-shift make scan-sim SCAN_ODB=build/flow/7_stitch.odb
    step scan-shift-case make scan-sim-case SCAN_ODB=build/flow/7_stitch.odb
}

function_lane &
flow_lane &
wait

passed=$(grep -c ' PASS ' "$results")
failed=$(grep -c ' FAIL ' "$results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
