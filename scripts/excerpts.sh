#!/usr/bin/env bash
# REPORT EXCERPTS
# Writes the committed excerpts of one make signoff run into runs/:
#   runs/signoff-checks-excerpt.txt  the verdict lines of both signoff runs and the project
#                                    checks' summary, from the make signoff log;
#   runs/dsk_part/route-excerpt.txt  the partition's signoff run and its utilization report;
#   runs/dsk_top/route-excerpt.txt   the top's signoff run, its cells and channels reports;
#   runs/dsk_top/flat-timing-excerpt.txt  the SUMMARY of each flat timing report.
# Lines are copied unedited, but for paths made repository-relative.
# Usage: scripts/excerpts.sh RUN_NAME MAKE_SIGNOFF_LOG
# RUN_NAME names the runs and the commit in each file's first line.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/excerpts.sh RUN_NAME MAKE_SIGNOFF_LOG" >&2
    exit 2
fi
run_name=$1
log=$2
root=$(pwd -P)

PART_UTIL=build/dsk_part/reports/project/base/utilization_final.rpt
TOP_CELLS=build/dsk_top/reports/asap7/dsk_top/base/top_cells_final.rpt
TOP_CHANNELS=build/dsk_top/reports/asap7/dsk_top/base/top_channels_final.rpt

# A missing input stops the script: an excerpt is never written from part of its sources.
require_file() {
    if [ ! -s "$1" ]; then
        echo "excerpts: missing or empty $1" >&2
        exit 1
    fi
}

# The build machine's paths become repository-relative.
relative() {
    sed -e "s|${root}/||g" -e "s|$(pwd)/||g"
}

# The verdict lines of one signoff run in the make log: from its command line to its
# SIGNOFF line. Notes are left out.
signoff_lines() {
    local design=$1
    awk -v design="$design" '
        !inside && index($0, "signoff run signoff/" design ".toml") > 0 {
            inside = 1
            print substr($0, index($0, "signoff run signoff/"))
            next
        }
        inside && /^(PASS|FAIL|N\/A) / { print; next }
        inside && /^ +fail / { print; next }
        inside && /^figures: / { print; next }
        inside && /^SIGNOFF / { print; found = 1; exit }
        END { if (!found) exit 1 }
    ' "$log"
}

# The SIGNOFF CHECKS heading and its indented lines, one a check
check_summary() {
    awk '
        /^SIGNOFF CHECKS$/ { inside = 1; print; next }
        inside && /^  / { print; next }
        inside { exit }
    ' "$log"
}

require_file "$log"
for path in "$PART_UTIL" "$TOP_CELLS" "$TOP_CHANNELS"; do
    require_file "$path"
done
for mode in func shift; do
    for corner in SS FF; do
        require_file "build/reports/flat_timing_${mode}_${corner}.rpt"
    done
done
if [ -z "$(check_summary)" ]; then
    echo "excerpts: $log has no SIGNOFF CHECKS summary" >&2
    exit 1
fi

write_checks_excerpt() {
    {
        echo "Excerpt of make signoff in ${run_name}, copied from its log."
        echo
        signoff_lines dsk_part | grep -E '^SIGNOFF '
        signoff_lines dsk_top | grep -E '^SIGNOFF '
        check_summary
    } | relative > runs/signoff-checks-excerpt.txt
}

write_part_excerpt() {
    {
        echo "Routed reports and sign-off of dsk_part, ${run_name}."
        echo "Excerpt: lines of each report or log, unedited but for repository-relative paths."
        echo
        echo "== make signoff, the partition's run"
        signoff_lines dsk_part
        echo
        echo "== utilization (make part-route-reports)"
        cat "$PART_UTIL"
    } | relative > runs/dsk_part/route-excerpt.txt
}

write_top_excerpt() {
    {
        echo "Routed reports and sign-off of dsk_top, ${run_name}."
        echo "Excerpt: lines of each report or log, unedited but for repository-relative paths."
        echo
        echo "== make signoff, the top's run"
        signoff_lines dsk_top
        echo
        echo "== top_cells_final.rpt (make top-final-reports)"
        cat "$TOP_CELLS"
        echo
        echo "== top_channels_final.rpt (make top-final-reports)"
        cat "$TOP_CHANNELS"
    } | relative > runs/dsk_top/route-excerpt.txt
}

# The SUMMARY block of each flat timing report, up to its first blank line
write_flat_excerpt() {
    {
        echo "Excerpt of make flat-timing in ${run_name} (build/reports/flat_timing_MODE_CORNER.rpt), copied from the reports; paths made repository-relative."
        for mode in func shift; do
            for corner in SS FF; do
                echo
                echo "== flat_timing_${mode}_${corner}.rpt"
                awk '/^SUMMARY$/ { inside = 1; next } inside && /^$/ { exit } inside { print }' \
                    "build/reports/flat_timing_${mode}_${corner}.rpt"
            done
        done
    } | relative > runs/dsk_top/flat-timing-excerpt.txt
}

write_checks_excerpt
write_part_excerpt
write_top_excerpt
write_flat_excerpt
echo "excerpts: runs/signoff-checks-excerpt.txt, runs/dsk_part/route-excerpt.txt, runs/dsk_top/route-excerpt.txt, runs/dsk_top/flat-timing-excerpt.txt"
