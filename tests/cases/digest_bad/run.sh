#!/bin/sh
# The digest check, run through make, must fail on a copy of a product's
# placed layout with one cell moved. PRODUCT is hilo_fhm (release 2.0) or
# hilo_fhm_c (C1.0, through make placed-digests-c). The copy lies under the
# product's own layout folder, and the check must fail on the DEF alone, name
# that folder and the product's own digest file: a target that compared 2.0's
# files, or took 2.0's digests, would pass the case or fail on the netlist too.
set -e
cd "$(dirname "$0")/../../.."
product=${PRODUCT:-hilo_fhm}
case $product in
    hilo_fhm) target=placed-digests ;;
    hilo_fhm_c) target=placed-digests-c ;;
    *) echo "digest_bad: no product $product"; exit 1 ;;
esac
phys_dir=build/$product/layout
case_dir=$phys_dir/digest_bad
digests=flow/products/$product.digests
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

if make --no-print-directory "$target" DIGEST_LAYOUT="$case_dir" THREADS="${THREADS:-4}" > "$case_dir/check.log" 2>&1; then
    echo "digest_bad: make $target passed a damaged layout of $product"
    exit 1
fi
grep '^DIGEST FAIL' "$case_dir/check.log" || true
if ! grep -q '^DIGEST FAIL place def' "$case_dir/check.log" || grep -q '^DIGEST FAIL place netlist' "$case_dir/check.log"; then
    echo "digest_bad: make $target did not fail on the DEF alone"
    exit 1
fi
if ! grep -q "digest.py check $digests place $case_dir" "$case_dir/check.log"; then
    echo "digest_bad: make $target did not check $case_dir against $digests"
    exit 1
fi
echo "digest_bad: make $target failed as it must on $case_dir against $digests"
