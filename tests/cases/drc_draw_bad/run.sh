#!/bin/sh
# The DRC window accounting must leave out draws that did not judge the
# release layout to the end, and its map must not change: a draw stopped
# before its report was written (its window clips already there), a draw
# whose drc check ended without the deck's verdict (a time-out), and a
# finished draw of another layout (its exported DEF not the release's).
set -e
cd "$(dirname "$0")/../../.."
case_dir=${CASE_DIR:-build/cases/drc_draw_bad}
rm -rf "$case_dir"
mkdir -p "$case_dir"

draw() {
    mkdir -p "$case_dir/$1/drc" "$case_dir/$1/layout"
    printf 'window clip\n' > "$case_dir/$1/drc/window0.gds"
    printf 'VERSION 5.8 ;\nDESIGN hilo_fhm ;\nEND DESIGN\n' > "$case_dir/$1/layout/final.def"
    printf 'module hilo_fhm ();\nendmodule\n' > "$case_dir/$1/layout/final.v"
}
report() {
    cat > "$case_dir/$1/report.json" <<JSON
{"name": "hilo_fhm_c", "verdict": "PARTIAL",
 "figures": {"drc_violations": 0, "drc_stock_markers": 70000},
 "checks": {"drc": {"status": "$2", "seconds": 2400.0,
   "items": [{"name": "deck", "status": "$2", "text": "$3"}],
   "notes": ["the deck ran on 1 of the die's 276 windows; --seed draws others"]}}}
JSON
}
draw stopped
draw timed_out
report timed_out fail "timed out after 3600 s"
draw other_layout
report other_layout pass "ran 258 rules; markers in violations.txt"

scripts/drc_windows.py hilo_fhm_c map > "$case_dir/map.txt"
scripts/drc_windows.py hilo_fhm_c map "$case_dir/stopped" "$case_dir/timed_out" "$case_dir/other_layout" \
    > "$case_dir/map_with_draws.txt"
cat "$case_dir/map_with_draws.txt" | grep '^left out' || true
for name in stopped timed_out other_layout; do
    if ! grep -q "^left out: $case_dir/$name: " "$case_dir/map_with_draws.txt"; then
        echo "drc_draw_bad: the draw $name was not left out"
        exit 1
    fi
done
# Table rows of earlier layouts are left out in both maps alike
grep -v '^left out' "$case_dir/map.txt" > "$case_dir/map_counted.txt"
if ! grep -v '^left out' "$case_dir/map_with_draws.txt" | cmp -s - "$case_dir/map_counted.txt"; then
    echo "drc_draw_bad: the map changed"
    exit 1
fi
if scripts/drc_windows.py hilo_fhm_c add "$case_dir/stopped" 99 seed99 > "$case_dir/add.log" 2>&1; then
    echo "drc_draw_bad: a stopped draw was added to the table"
    exit 1
fi
echo "drc_draw_bad: all three draws left out, the map unchanged, the stopped draw not added"
