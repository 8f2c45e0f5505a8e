#!/usr/bin/env bash
# Checks run on every landing. Each step runs to its end; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

# RUN ONE STEP
# A step passes only on exit status 0. Its log stays in build/ci/, and its result line goes to
# the results file of its lane ($results).
run_step() {
    local name=$1
    shift
    local log="build/ci/${name}.log"
    local start
    start=$(date +%s)
    echo "=== ${name}: $*"
    if "$@" >"$log" 2>&1; then
        echo "pass ${name}" >>"$results"
        echo "--- ${name}: pass ($(( $(date +%s) - start )) s)"
    else
        echo "fail ${name}" >>"$results"
        echo "--- ${name}: FAIL ($(( $(date +%s) - start )) s); last lines of ${log}:"
        tail -n 30 "$log"
    fi
}

# A SIGNOFF RUN PASSES ON ITS VERDICT
# --only and --early give PARTIAL at best; FAIL, ERROR or no verdict fail the step.
# accepted_verdicts narrows the verdicts that pass.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out"
    local status=$?
    local verdict
    verdict=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "$out/report.json" 2>/dev/null || echo missing)
    echo "verdict: ${verdict}"
    local accepted=" ${accepted_verdicts:-PARTIAL PASS OPEN} "
    [[ $status -eq 0 && $accepted == *" ${verdict} "* ]]
}

# TOP EARLY CHECK
# The top's global placement against views of the placed partition, from part_flow's
# placement. The scan chains are stitched in global placement.
top_early() {
    make top-ci-gp || return 1
    accepted_verdicts=PARTIAL signoff_step build/signoff/dsk_top.early signoff/dsk_top.toml -j 4 \
        --early build/dsk_top_ci/results/asap7/dsk_top/base/3_3_place_gp.odb \
        -D part_views=build/dsk_part/views_placed
}

# LANES
# The quick checks run first. The simulation lane (benches, coverage, mutants) and the layout
# lane (partition flow, the top's early check, floorplan checks) share no file and run side
# by side: each takes about 19 minutes, against 39 minutes in one sequence.
quick_lane() {
    run_step lock signoff lock
    run_step refmodel python3 model/dsk_model.py --self-test
    run_step xcheck make xcheck
    run_step merged_registers bash scripts/merged_registers.sh
    run_step view_checks_cases make view-checks-cases
}

simulation_lane() {
    run_step part_bench signoff_step build/signoff/dsk_part.ci signoff/dsk_part.toml --only lock,design,bench
    run_step part_coverage signoff_step build/signoff/dsk_part.ci_coverage signoff/dsk_part.toml --only coverage -j 4
    run_step part_mutants signoff_step build/signoff/dsk_part.ci_mutants signoff/dsk_part.toml --only mutants -j 8
    run_step top_bench signoff_step build/signoff/dsk_top.ci signoff/dsk_top.toml --only lock,design,bench
    run_step top_coverage signoff_step build/signoff/dsk_top.ci_coverage signoff/dsk_top.toml --only coverage -j 4
    run_step top_mutants signoff_step build/signoff/dsk_top.ci_mutants signoff/dsk_top.toml --only mutants -j 8
}

layout_lane() {
    run_step part_flow make part-ci
    run_step top_early top_early
    run_step top_floorplan make top-floorplan-check
    run_step top_floorplan_bad make top-floorplan-bad
    run_step eco_wires_cases make eco-wires-cases
}

# Steps in all lanes; a lane that ends early leaves fewer result lines, and the run fails.
expected_steps=16

mkdir -p build/ci
rm -f build/ci/*.results build/ci/*.out

results=build/ci/quick.results quick_lane
results=build/ci/simulation.results simulation_lane >build/ci/simulation.out 2>&1 &
simulation_pid=$!
results=build/ci/layout.results layout_lane >build/ci/layout.out 2>&1 &
layout_pid=$!
wait "$simulation_pid" "$layout_pid"
cat build/ci/simulation.out build/ci/layout.out

# SUMMARY
passed=$(cat build/ci/*.results | grep -c '^pass ')
failed=$(cat build/ci/*.results | grep -c '^fail ')
echo "${passed} passed, ${failed} failed"
if (( passed + failed != expected_steps )); then
    echo "$(( expected_steps - passed - failed )) steps left no result"
    exit 1
fi
if (( failed > 0 )); then
    echo "failed steps: $(grep -h '^fail ' build/ci/*.results | cut -d' ' -f2 | tr '\n' ' ')"
    exit 1
fi
