#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_report.sh : clock skew report at every corner
# ----------------------------------------------------------------------------
#
# Usage: scripts/clock_report.sh [CORNER ...]    (default: slow typ fast)
#
# Run from the repository root. CLOCK_ODB, CLOCK_REPORT_DIR and NUM_CORES
# pass through to scripts/clock_report.tcl.

set -uo pipefail

corners=("$@")
if [ ${#corners[@]} -eq 0 ]; then
    corners=(slow typ fast)
fi

work_home=${WORK_HOME:-build/flow}
variant=${FLOW_VARIANT:-base}
report_dir=${CLOCK_REPORT_DIR:-$work_home/reports/ihp-sg13g2/htp/$variant}
threads=${NUM_CORES:-4}
mkdir -p "$report_dir"

# One session a corner, so that no corner's Liberty leaks into another's.
failed=()
for corner in "${corners[@]}"; do
    log=$report_dir/clock_skew_$corner.log
    CLOCK_CORNER=$corner CLOCK_REPORT_DIR=$report_dir \
        openroad -no_init -threads "$threads" -exit scripts/clock_report.tcl >"$log" 2>&1
    status=$?
    if ! grep -E '^(PASS|FAIL) clock_skew' "$log"; then
        echo "FAIL clock_skew: $corner corner gave no verdict, see $log"
        status=1
    fi
    if [ $status -ne 0 ]; then
        failed+=("$corner")
    fi
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL clock_skew: ${failed[*]}"
    exit 1
fi
