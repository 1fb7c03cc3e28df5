#!/bin/sh
# The floorplan check must fail on a damaged copy of the placed design
set -e
cd "$(dirname "$0")/../../.."
phys_dir=${LAYOUT_DIR:-build/${PRODUCT:-hilo_fhm}/layout}
damaged=$phys_dir/floorplan_bad.def
log=$phys_dir/floorplan_bad.log

DAMAGED_DEF=$damaged openroad -no_init -no_splash -exit tests/cases/floorplan_bad/damage.tcl > "$phys_dir/floorplan_bad_damage.log" 2>&1
if CHECK_DEF=$damaged openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "floorplan_bad: the check passed a damaged design"
    exit 1
fi
grep '^FAIL' "$log"
for expected in 'pair 1 oriented' 'pair 3 channel' 'pt_out pins not level' 'pins off the tracks' 'rail ends have no stack' 'chain 5 breaks before'; do
    if ! grep -q "^FAIL.*$expected" "$log"; then
        echo "floorplan_bad: no failure for '$expected'"
        exit 1
    fi
done
echo "floorplan_bad: the check failed as it must"
