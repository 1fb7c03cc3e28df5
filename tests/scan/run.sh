#!/bin/sh
# Scan shift through every chain of the layout netlist
set -eu
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/hilo_fhm/layout/place.v}
CHAINS=${CHAINS:-build/hilo_fhm/layout/scan_chains.tsv}
WORK=${WORK:-build/scan}
SEED=${SEED:-1}
THREADS=${THREADS:-4}

command -v python3 > /dev/null || { echo "SCAN FAIL: python3 not found"; exit 1; }
[ -x tools/sim_netlist.sh ] || { echo "SCAN FAIL: tools/sim_netlist.sh missing"; exit 1; }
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

# Run from a random state of every flop and SRAM word
start=$(date +%s)
status=0
timeout 600 tools/sim_netlist.sh --work "$WORK/sim" --top scan_shift_tb --include "$WORK" \
    --seed "$SEED" --random-start hilo_fhm --threads "$THREADS" \
    "$WORK/cells.v" sim/fakeram_256x64.sv "$NETLIST" tests/scan/scan_shift_tb.sv > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -E '^(FAIL|chain|SCAN|start state)' "$log" || true
[ "$status" -eq 0 ] || tail -5 "$log"
echo "simulation $((finished - start)) s, seed $SEED"

if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log" || grep -q '^FAIL' "$log"; then
    echo "SCAN FAIL: see $log"
    exit 1
fi
