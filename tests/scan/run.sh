#!/bin/sh
# Scan shift through every chain of the layout netlist
set -eu
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/layout/place.v}
CHAINS=${CHAINS:-build/layout/scan_chains.tsv}
WORK=${WORK:-build/scan}
SEED=${SEED:-1}
THREADS=${THREADS:-4}

for tool in python3 verilator; do
    command -v $tool > /dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
for file in "$NETLIST" "$CHAINS"; do
    [ -s "$file" ] || { echo "SCAN FAIL: $file missing or empty"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "SCAN FAIL: FLOW_HOME not set"; exit 1; }
mkdir -p "$WORK"
log=$WORK/scan_shift.log
rm -f "$log"

# Cell models and chain lengths
python3 scripts/liberty_models.py --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/*_SS_*.lib*" \
    --netlist "$NETLIST" --skip fakeram_256x64 --output "$WORK/cells.v"
python3 tests/scan/scan_chains.py --chains "$CHAINS" --netlist "$NETLIST" --output "$WORK/scan_chains.svh" \
    > "$WORK/scan_chains.txt"
tail -1 "$WORK/scan_chains.txt"

# Build
# The data-flow optimizer and an optimized C++ compile take most of the build at this size and save only a second
# of run time, so both are off.
start=$(date +%s)
verilator --binary --timing -fno-dfg --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$WORK/obj" -j "$THREADS" --build-jobs "$THREADS" \
    -CFLAGS -O0 -I"$WORK" \
    "$WORK/cells.v" sim/fakeram_256x64.sv "$NETLIST" tests/scan/scan_shift_tb.sv \
    > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; echo "SCAN FAIL: build"; exit 1; }
built=$(date +%s)

# Run from a random state of every flop and SRAM word
status=0
timeout 600 "$WORK/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -E '^(FAIL|chain|SCAN|start state)|%Error|Assertion' "$log" || true
echo "build $((built - start)) s, run $((finished - built)) s, seed $SEED"

if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log" || grep -q '^FAIL' "$log"; then
    echo "SCAN FAIL: see $log"
    exit 1
fi
