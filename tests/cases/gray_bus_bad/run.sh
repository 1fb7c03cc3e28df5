#!/bin/sh
# The Gray-bus report must fail on a layout with a late pointer bit and a slow reset state bit
set -e
cd "$(dirname "$0")/../../.."
source_def=${CHECK_DEF:-build/hilo_fhm/layout/finish.def}
case_dir=${CASE_DIR:-build/cases/gray_bus_bad}
mkdir -p "$case_dir"
damaged=$case_dir/damaged.def
log=$case_dir/gray_bus_report.log

# The flow's SPEF does not know the damage, so the copy is extracted afresh
parasitics=${PARASITICS:-extract}
if [ "$parasitics" = spef ]; then
    parasitics=extract
fi

SOURCE_DEF=$source_def DAMAGED_DEF=$damaged openroad -no_init -no_splash -exit tests/cases/gray_bus_bad/damage.tcl > "$case_dir/damage.log" 2>&1 || {
    tail -1 "$case_dir/damage.log"
    exit 1
}
if CHECK_DEF=$damaged PARASITICS=$parasitics REPORT_DIR=$case_dir openroad -no_init -no_splash -exit scripts/gray_bus_report.tcl > "$log" 2>&1; then
    echo "gray_bus_bad: the report passed a damaged layout"
    exit 1
fi
grep '^FAIL' "$log"
spread=$(sed -n 's/^FAIL lane 5:.* spread \([0-9.]*\) ps.*/\1/p' "$log")
if ! awk -v figure="$spread" 'BEGIN { exit !(figure + 0 > 100) }'; then
    echo "gray_bus_bad: lane 5 spread is not over its limit"
    exit 1
fi
reset_delay=$(sed -n 's/^FAIL lane 1:.* reset state \([0-9.]*\) ps.*/\1/p' "$log")
if ! awk -v figure="$reset_delay" 'BEGIN { exit !(figure + 0 > 700) }'; then
    echo "gray_bus_bad: lane 1 reset state delay is not over its limit"
    exit 1
fi
if ! grep -q '^Lane 5' "$case_dir/gray_bus.rpt"; then
    echo "gray_bus_bad: no report file"
    exit 1
fi
echo "gray_bus_bad: the report failed as it must"
