#!/bin/sh
# The floorplan check must fail on a spare flop that is a scan flop and on a plain flop in no chain
set -e
cd "$(dirname "$0")/../../.."
source_def=${CHECK_DEF:-build/hilo_fhm/layout/place.def}
case_dir=${CASE_DIR:-build/cases/spare_flops_bad}
mkdir -p "$case_dir"
damaged=$case_dir/damaged.def
log=$case_dir/check_floorplan.log

SOURCE_DEF=$source_def DAMAGED_DEF=$damaged openroad -no_init -no_splash -exit tests/cases/spare_flops_bad/damage.tcl \
    > "$case_dir/damage.log" 2>&1 || {
    tail -1 "$case_dir/damage.log"
    exit 1
}
if CHECK_DEF=$damaged openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "spare_flops_bad: the check passed a damaged design"
    exit 1
fi
grep '^FAIL' "$log"
for expected in 'spare flop spare_lane_path_3_8 is a scan flop' \
        '1 flops in no chain and neither spare nor reset stage, first u_core_registers.unstitched'; do
    if ! grep -qF "FAIL $expected" "$log"; then
        echo "spare_flops_bad: no failure for '$expected'"
        exit 1
    fi
done
echo "spare_flops_bad: the check failed as it must"
