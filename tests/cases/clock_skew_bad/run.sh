#!/bin/sh
# The clock report must fail on a layout with one core_clk register clocked late
set -e
cd "$(dirname "$0")/../../.."
source_def=${CHECK_DEF:-build/hilo_fhm/layout/finish.def}
case_dir=${CASE_DIR:-build/cases/clock_skew_bad}
mkdir -p "$case_dir"
damaged=$case_dir/damaged.def
log=$case_dir/clock_report.log

# The flow's SPEF does not know the damage, so the copy is extracted afresh
parasitics=${PARASITICS:-extract}
if [ "$parasitics" = spef ]; then
    parasitics=extract
fi

# A layout that is missing must fail too
if CHECK_DEF=$case_dir/missing.def openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$case_dir/missing.log" 2>&1; then
    echo "clock_skew_bad: the report passed without a layout"
    exit 1
fi

SOURCE_DEF=$source_def DAMAGED_DEF=$damaged openroad -no_init -no_splash -exit tests/cases/clock_skew_bad/damage.tcl > "$case_dir/damage.log" 2>&1 || {
    tail -1 "$case_dir/damage.log"
    exit 1
}
if CHECK_DEF=$damaged PARASITICS=$parasitics REPORT_DIR=$case_dir openroad -no_init -no_splash -exit scripts/clock_report.tcl > "$log" 2>&1; then
    echo "clock_skew_bad: the report passed a damaged layout"
    exit 1
fi
grep '^FAIL' "$log"
for corner in slow fast; do
    if ! grep -q "^FAIL core_clk  *$corner skew .* latest u_elastic_buffer_3\.u_write_pointer_sync\.q\[0\]" "$log"; then
        echo "clock_skew_bad: no $corner skew failure at the late register"
        exit 1
    fi
    if ! grep -q "^FAIL core_clk  *$corner insertion .*limit 320 ps" "$log"; then
        echo "clock_skew_bad: no $corner insertion failure"
        exit 1
    fi
done
echo "clock_skew_bad: the report failed as it must"
