#!/bin/sh
# The ECO's base check must stop on a base that is not release 1.1
set -e
cd "$(dirname "$0")/../../.."
layout=${BASE_LAYOUT:-build/layout}
case_dir=${CASE_DIR:-build/cases/eco1_base_damaged}
mkdir -p "$case_dir"
log=$case_dir/digest.log

# One cell moved by one site along its row, the kind of drift that a rebuild with
# other settings would bring
awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \) [NSEW]+ ;$/ {
    $(NF - 4) = $(NF - 4) + 54; done = 1
} { print }' "$layout/finish.def" > "$case_dir/finish.def"
if cmp -s "$layout/finish.def" "$case_dir/finish.def"; then
    echo "eco1_base_damaged: no placed cell found to move"
    exit 1
fi

if python3 eco/eco1/digest.py check eco/eco1/base.sha256 "$case_dir/finish.def" "$layout/hilo_fhm.gds" "$layout/finish.v" > "$log" 2>&1; then
    echo "eco1_base_damaged: the base check passed a damaged base"
    exit 1
fi
grep -q '^base def: .* DIFFERS$' "$log" || { echo "eco1_base_damaged: the DEF was not found to differ"; cat "$log"; exit 1; }
tail -1 "$log"
echo "eco1_base_damaged: stopped as it must"
