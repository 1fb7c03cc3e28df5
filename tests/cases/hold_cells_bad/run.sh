#!/bin/sh
# The hold-cell count must fail on a layout with too many hold cells
set -e
cd "$(dirname "$0")/../../.."
source_def=${CHECK_DEF:-build/hilo_fhm/layout/finish.def}
case_dir=${CASE_DIR:-build/cases/hold_cells_bad}
mkdir -p "$case_dir"
damaged=$case_dir/damaged.def
log=$case_dir/hold_cells.log

if CHECK_DEF=$case_dir/missing.def openroad -no_init -no_splash -exit scripts/hold_cells.tcl > "$case_dir/missing.log" 2>&1; then
    echo "hold_cells_bad: the count passed without a layout"
    exit 1
fi
SOURCE_DEF=$source_def DAMAGED_DEF=$damaged openroad -no_init -no_splash -exit tests/cases/hold_cells_bad/damage.tcl > "$case_dir/damage.log" 2>&1 || {
    tail -1 "$case_dir/damage.log"
    exit 1
}
if CHECK_DEF=$damaged openroad -no_init -no_splash -exit scripts/hold_cells.tcl > "$log" 2>&1; then
    echo "hold_cells_bad: the count passed a damaged layout"
    exit 1
fi
grep '^FAIL' "$log"
if ! grep -q '^FAIL hold cells [0-9]*, limit 3600' "$log"; then
    echo "hold_cells_bad: no hold-cell count failure"
    exit 1
fi
echo "hold_cells_bad: the count failed as it must"
