#!/bin/sh
# The scan-shift check must fail on a netlist with one chain's scan input cut
set -eu
cd "$(dirname "$0")/../../.."

NETLIST=${NETLIST:-build/hilo_fhm/layout/place.v}
CHAINS=${CHAINS:-build/hilo_fhm/layout/scan_chains.tsv}
WORK=${WORK:-build/cases/scan_chain_cut}
CHAIN=${CHAIN:-9}
mkdir -p "$WORK"

python3 tests/cases/scan_chain_cut/cut_chain.py --netlist "$NETLIST" --chains "$CHAINS" --chain "$CHAIN" \
    --output "$WORK/cut.v"
if NETLIST=$WORK/cut.v CHAINS=$CHAINS WORK=$WORK/scan tests/scan/run.sh > "$WORK/check.log" 2>&1; then
    echo "scan_chain_cut: the check passed a cut chain"
    exit 1
fi
grep '^FAIL' "$WORK/scan/scan_shift.log" || true

# Only the cut chain fails
if ! grep -q "^FAIL.*: chain $CHAIN (" "$WORK/scan/scan_shift.log"; then
    tail -5 "$WORK/check.log"
    echo "scan_chain_cut: no failure for chain $CHAIN"
    exit 1
fi
if grep '^FAIL.*: chain [0-9]* (' "$WORK/scan/scan_shift.log" | grep -v -q ": chain $CHAIN ("; then
    echo "scan_chain_cut: other chains failed too"
    exit 1
fi
echo "scan_chain_cut: the check failed as it must"
