#!/bin/sh
# ----------------------------------------------------------------------------
# slack_table.sh : the flow's slack against sign-off's, per corner and mode
# ----------------------------------------------------------------------------
#
# Usage: scripts/slack_table.sh ODB SPEF_DIR OUT_DIR
#
# Run from the repository root. For each corner (slow, typ, fast) it reads
# ODB three ways with scripts/slack_compare.tcl: the flow's way (the flow's
# merged constraints, flow/htp_flow.sdc, on its own extraction scaled as the
# ECO stage scales it) and sign-off's two modes (constraints/htp_func.sdc and
# constraints/htp_shift.sdc on sign-off's SPEF_DIR/CORNER_*.spef). Each
# reading's worst and mean go to OUT_DIR/CORNER_VIEW.log, every endpoint's
# slack to OUT_DIR/CORNER_VIEW.tsv, and scripts/slack_join.py then prints the
# worst and mean of the flow and of each mode over the endpoints that both
# time. Exits non-zero if any reading or join fails or prints no figures.

set -u
if [ $# -ne 3 ]; then
    echo "usage: scripts/slack_table.sh ODB SPEF_DIR OUT_DIR" >&2
    exit 2
fi
odb=$1
spef_dir=$2
out=$3
threads=${SLACK_THREADS:-4}
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log
status=0

read_view() {
    corner=$1 view=$2 sdc=$3 spef=$4
    log=$out/${corner}_$view.log
    SLACK_ODB=$odb SLACK_SDC=$sdc SLACK_CORNER=$corner SLACK_SPEF=$spef \
        SLACK_TABLE=$out/${corner}_$view.tsv \
        openroad -no_init -threads "$threads" -exit scripts/slack_compare.tcl >"$log" 2>&1
    code=$?
    if [ $code -ne 0 ] || [ "$(grep -c '^SLACK ' "$log")" -ne 2 ]; then
        echo "FAIL slack_table: $corner $view reading, see $log"
        rm -f "$out/${corner}_$view.tsv"
        return
    fi
    grep '^SLACK ' "$log" | sed "s/^SLACK/SLACK $view/"
}

for corner in slow typ fast; do
    # sign-off names each SPEF by its Liberty corner (slow_1p08V_125C.spef)
    set -- "$spef_dir/${corner}"_*.spef
    if [ $# -ne 1 ] || [ ! -f "$1" ]; then
        echo "FAIL slack_table: not one $spef_dir/${corner}_*.spef"
        status=1
        continue
    fi
    spef=$1
    read_view "$corner" flow flow/htp_flow.sdc "" &
    read_view "$corner" func constraints/htp_func.sdc "$spef" &
    read_view "$corner" shift constraints/htp_shift.sdc "$spef" &
    wait
done
# read_view runs in subshells above and removes the table of a failed
# reading, so a failure shows here as a missing table.
for corner in slow typ fast; do
    for mode in func shift; do
        if [ ! -s "$out/${corner}_flow.tsv" ] || [ ! -s "$out/${corner}_$mode.tsv" ]; then
            echo "FAIL slack_table: no table for $corner flow or $mode"
            status=1
            continue
        fi
        python3 scripts/slack_join.py "$mode" "$out/${corner}_flow.tsv" "$out/${corner}_$mode.tsv" "$corner" || status=1
    done
done
exit $status
