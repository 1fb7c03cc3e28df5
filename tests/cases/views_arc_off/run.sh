#!/bin/sh
# The views check must fail on a slow Liberty model with one setup arc off by more than its tolerance
set -e
cd "$(dirname "$0")/../../.."
views=${HANDOFF_DIR:-build/hilo_fhm/handoff}
case_dir=${CASE_DIR:-build/cases/views_arc_off}
rm -rf "$case_dir/views"
mkdir -p "$case_dir/views"
log=$case_dir/check_slow.log

for view in hilo_fhm.lef hilo_fhm_slow.lib; do
    if [ ! -r "$views/$view" ]; then
        echo "views_arc_off: no $view in $views"
        exit 1
    fi
done
cp "$views/hilo_fhm.lef" "$case_dir/views/"

# pt_in[7] rising setup 10 ps late, against a tolerance of 3 ps
python3 tests/cases/views_arc_off/damage.py "$views/hilo_fhm_slow.lib" "$case_dir/views/hilo_fhm_slow.lib" 'pt_in[7]' 10
if VIEW_CHECK=slow HANDOFF_DIR=$case_dir/views VIEW_WORK_DIR=$case_dir/work THREADS=${THREADS:-4} \
        openroad -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/check_views.tcl > "$log" 2>&1; then
    echo "views_arc_off: the check passed a model with a shifted arc"
    exit 1
fi
grep '^FAIL' "$log"
if [ "$(grep -c '^FAIL' "$log")" -ne 1 ] || ! grep -qF 'FAIL slow pass-through pt_in[7] rise: setup' "$log"; then
    echo "views_arc_off: the check did not fail on the rising setup of pt_in[7] alone"
    exit 1
fi
echo "views_arc_off: the check failed as it must"
