#!/bin/sh
# The digest check must fail on a copy of 2.0's placed layout with one cell moved
set -e
cd "$(dirname "$0")/../../.."
phys_dir=${LAYOUT_DIR:-build/hilo_fhm/layout}
case_dir=${CASE_DIR:-build/cases/digest_bad}
digests=flow/products/hilo_fhm.digests
rm -rf "$case_dir"
mkdir -p "$case_dir"

for file in place.def place.v; do
    if [ ! -s "$phys_dir/$file" ]; then
        echo "digest_bad: no $phys_dir/$file to damage"
        exit 1
    fi
    cp "$phys_dir/$file" "$case_dir/"
done
# The first placed cell moved east (a digit added to its x)
awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/ \+ PLACED \( [0-9]+/, "&1"); done = 1 } { print }' \
    "$phys_dir/place.def" > "$case_dir/place.def"
if cmp -s "$phys_dir/place.def" "$case_dir/place.def"; then
    echo "digest_bad: the damage changed nothing"
    exit 1
fi

if scripts/digest.py check "$digests" place "$case_dir" > "$case_dir/check.log" 2>&1; then
    echo "digest_bad: the check passed a damaged layout"
    exit 1
fi
grep '^DIGEST FAIL' "$case_dir/check.log"
if ! grep -q '^DIGEST FAIL place def' "$case_dir/check.log" || grep -q '^DIGEST FAIL place netlist' "$case_dir/check.log"; then
    echo "digest_bad: the check did not fail on the DEF alone"
    exit 1
fi
echo "digest_bad: the check failed as it must"
