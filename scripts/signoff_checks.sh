#!/usr/bin/env bash
# The project's own sign-off checks, after the signoff command's runs of both levels. Each
# check is a make target that exits non-zero on a miss or when it cannot run. Every check
# runs to its end; the run ends with one line a check and fails if any check failed.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff_checks
results=()
status=0

# RUN ONE CHECK
# A check passes only on exit status 0. Its log stays in build/signoff_checks/.
run_check() {
    local name=$1
    shift
    local log="build/signoff_checks/${name}.log"
    echo "=== ${name}: $*"
    if "$@" >"$log" 2>&1; then
        results+=("PASS ${name}")
    else
        results+=("FAIL ${name} (${log}: $(tail -n 1 "$log"))")
        status=1
    fi
}

run_check scan_flush_part make --no-print-directory scan-flush-part
run_check scan_flush_top make --no-print-directory scan-flush-top
run_check four_state make --no-print-directory xcheck
run_check flat_timing make --no-print-directory flat-timing
# Every lane's write and read pointer buses, flat: spread and delay at SS and FF
run_check gray_bus make --no-print-directory gray-bus
run_check ir_sum make --no-print-directory ir-sum
# Top: the ECO stage kept the wires of every net (routed database before it against the final)
run_check eco_wires make --no-print-directory eco-wires
# Both levels: the flow's hold repair margin against its gap to sign-off's extraction at FF
run_check hold_gap make --no-print-directory hold-gap
# Partition: lane clock skew and insertion from the pin at SS, TT and FF, Gray-bus bounds
# and spread, SLVT share, utilization
run_check part_reports make --no-print-directory part-route-reports
# Top: channels, cells of all levels and SLVT share
run_check top_reports make --no-print-directory top-final-reports
# Top: port sides, routing layer, SRAM orientation and the scan chains through the partitions
run_check top_floorplan make --no-print-directory top-floorplan-final

echo "SIGNOFF CHECKS"
for line in "${results[@]}"; do
    echo "  ${line}"
done
exit $status
