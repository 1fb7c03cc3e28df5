#!/bin/sh
# Four-state reset check of the layout netlist in Icarus Verilog
set -eu
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/layout/place.v}
CHAINS=${CHAINS:-build/layout/scan_chains.tsv}
WORK=${WORK:-build/reset}

for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || { echo "RESET FAIL: $tool not found"; exit 1; }
done
[ -s "$NETLIST" ] || { echo "RESET FAIL: $NETLIST missing or empty"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "RESET FAIL: FLOW_HOME not set"; exit 1; }
mkdir -p "$WORK"
log=$WORK/reset_check.log
rm -f "$log"

# Cell models
python3 scripts/liberty_models.py --four-state --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/*_SS_*.lib*" \
    --netlist "$NETLIST" --skip fakeram_256x64 --output "$WORK/cells.v"

# Build
start=$(date +%s)
iverilog -g2012 -o "$WORK/reset_check.vvp" -s reset_check_tb \
    "$WORK/cells.v" sim/fakeram_256x64.sv "$NETLIST" tests/reset/reset_check_tb.sv \
    > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; echo "RESET FAIL: build"; exit 1; }
built=$(date +%s)

# Run from all-unknown flops and SRAM words
status=0
timeout 900 vvp -n "$WORK/reset_check.vvp" > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -E '^(FAIL|RESET|data)|FATAL|ERROR' "$log" || true
echo "build $((built - start)) s, run $((finished - built)) s"

if [ "$status" -ne 0 ] || ! grep -q '^RESET PASS' "$log" || grep -q '^FAIL' "$log"; then
    # Last flop of each chain whose output stayed unknown
    if [ -r "$CHAINS" ] && grep -q 'scan_out\[[0-9]*\] unknown' "$log"; then
        grep -o 'scan_out\[[0-9]*\] unknown' "$log" | sed 's/ unknown//' > "$WORK/unknown_scan_out.txt"
        awk -F'\t' 'NR == FNR { unknown[$1] = 1; next }
            FNR > 1 && ($7 in unknown) && $3 + 1 > last[$7] { last[$7] = $3 + 1; flop[$7] = $4 }
            END { for (port in flop) print "  " port " ends on " flop[port] }' \
            "$WORK/unknown_scan_out.txt" "$CHAINS" | sort -t[ -k2 -n
    fi
    echo "RESET FAIL: see $log"
    exit 1
fi
