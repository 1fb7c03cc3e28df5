#!/bin/sh
# The reset check must fail on a netlist whose odu_valid register has no reset
set -eu
cd "$(dirname "$0")/../../.."

NETLIST=${NETLIST:-build/hilo_fhm/layout/place.v}
WORK=${WORK:-build/cases/reset_unknown_output}
mkdir -p "$WORK"

python3 tests/cases/reset_unknown_output/drop_reset.py --netlist "$NETLIST" --output "$WORK/no_reset.v"
if NETLIST=$WORK/no_reset.v WORK=$WORK/reset tests/reset/run.sh > "$WORK/check.log" 2>&1; then
    echo "reset_unknown_output: the check passed an output with no reset"
    exit 1
fi
grep '^FAIL' "$WORK/reset/reset_check.log" || true
if ! grep -q '^FAIL.*: odu_valid unknown' "$WORK/reset/reset_check.log"; then
    tail -5 "$WORK/check.log"
    echo "reset_unknown_output: no failure for odu_valid"
    exit 1
fi
echo "reset_unknown_output: the check failed as it must"
