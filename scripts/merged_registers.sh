#!/usr/bin/env bash
# MERGED REGISTERS
# Synthesis merges a register into another that has the same next state and reset. In the
# top, it merged u_align.capture_read[0], the source of u_align.capture_col0, into
# u_align.read_sof. The merged register has no counterpart in the netlist, so its equality
# with the kept one is proved here.
# This script proves each merged pair equal in the RTL at every cycle from an all-zero
# start, their reset value, by induction in Yosys.
# Each line of PAIRS: RTL file, module, merged register, kept register.
# Usage: scripts/merged_registers.sh [FILE MODULE MERGED KEPT]  (one pair given on the
# command line replaces the list, as a bad input shows).
set -u
cd "$(dirname "$0")/.."

PAIRS=(
    "rtl/dsk_align_ctrl.v dsk_align_ctrl capture_read[0] read_sof"
)
if (( $# == 4 )); then
    PAIRS=("$*")
elif (( $# != 0 )); then
    echo "usage: $0 [FILE MODULE MERGED KEPT]" >&2
    exit 2
fi

# One induction proof; it passes only when Yosys reports both the base case and the step.
prove_pair() {
    local file=$1 module=$2 merged=$3 kept=$4
    local log
    if ! log=$(timeout 300 yosys -p "read_verilog -sv $file; prep -top $module; flatten; \
            sat -tempinduct -prove $merged $kept -set-init-zero" 2>&1); then
        echo "FAIL $module: $merged = $kept: Yosys stopped or the proof failed"
        echo "$log" | grep -i "error\|fail" | head -n 5
        return 1
    fi
    if ! grep -q "Base case for induction length 1 proven" <<<"$log" \
            || ! grep -q "Induction step proven: SUCCESS" <<<"$log"; then
        echo "FAIL $module: $merged = $kept: no induction proof in the log"
        return 1
    fi
    echo "PASS $module: $merged = $kept at every cycle from an all-zero start, their reset value"
}

status=0
for pair in "${PAIRS[@]}"; do
    prove_pair $pair || status=1
done
exit $status
