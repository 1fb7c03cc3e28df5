#!/bin/sh
# The views check must fail on an abstract with one pin moved, and on one it cannot read or find
set -e
cd "$(dirname "$0")/../../.."
views=${HANDOFF_DIR:-build/hilo_fhm/handoff}
case_dir=${CASE_DIR:-build/cases/views_pin_moved}
rm -rf "$case_dir/views"
mkdir -p "$case_dir/views"
damaged=$case_dir/views/hilo_fhm.lef

if [ ! -r "$views/hilo_fhm.lef" ]; then
    echo "views_pin_moved: no abstract in $views to damage"
    exit 1
fi

run_check() {
    VIEW_CHECK=layout HANDOFF_DIR=$case_dir/views VIEW_WORK_DIR=$case_dir/work \
        openroad -no_init -no_splash -exit scripts/check_views.tcl > "$case_dir/$1.log" 2>&1
}

# No abstract
if run_check missing; then
    echo "views_pin_moved: the check passed without an abstract"
    exit 1
fi
grep '^FAIL' "$case_dir/missing.log"

# A line the reader does not know
sed 's/^  PIN hsel$/  PROPERTY placed_by_hand 1 ;\n&/' "$views/hilo_fhm.lef" > "$damaged"
if run_check unknown_line; then
    echo "views_pin_moved: the check passed an abstract with an unknown line"
    exit 1
fi
grep '^FAIL' "$case_dir/unknown_line.log"
if ! grep -q "^FAIL .* cannot read 'PROPERTY placed_by_hand 1 ;'" "$case_dir/unknown_line.log"; then
    echo "views_pin_moved: no failure at the unknown line"
    exit 1
fi

# One pin moved along its edge
sh tests/cases/views_pin_moved/damage.sh "$views/hilo_fhm.lef" "$damaged"
if run_check pin_moved; then
    echo "views_pin_moved: the check passed a moved pin"
    exit 1
fi
grep '^FAIL' "$case_dir/pin_moved.log"
if [ "$(grep -c '^FAIL' "$case_dir/pin_moved.log")" -ne 1 ] || ! grep -qF 'FAIL pin haddr[0]: abstract' "$case_dir/pin_moved.log"; then
    echo "views_pin_moved: the check did not fail on haddr[0] alone"
    exit 1
fi
echo "views_pin_moved: the check failed as it must"
