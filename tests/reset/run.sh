#!/bin/sh
# Four-state reset check of the layout netlist
set -eu
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/hilo_fhm/layout/place.v}
CHAINS=${CHAINS:-build/hilo_fhm/layout/scan_chains.tsv}
WORK=${WORK:-build/reset}
THREADS=${THREADS:-4}

command -v python3 > /dev/null || { echo "RESET FAIL: python3 not found"; exit 1; }
[ -x tools/sim_netlist.sh ] || { echo "RESET FAIL: tools/sim_netlist.sh missing"; exit 1; }
[ -s "$NETLIST" ] || { echo "RESET FAIL: $NETLIST missing or empty"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "RESET FAIL: FLOW_HOME not set"; exit 1; }
mkdir -p "$WORK"
log=$WORK/reset_check.log
rm -f "$log"

# Cell models
python3 scripts/liberty_models.py --four-state --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/*_SS_*.lib*" \
    --netlist "$NETLIST" --skip fakeram_256x64 --output "$WORK/cells.v"

# Run from all-unknown flops and SRAM words
start=$(date +%s)
status=0
timeout 900 tools/sim_netlist.sh --work "$WORK/sim" --top reset_check_tb --threads "$THREADS" \
    "$WORK/cells.v" sim/fakeram_256x64.sv "$NETLIST" tests/reset/reset_check_tb.sv > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -E '^(FAIL|RESET|data)' "$log" || true
spare_flops=$(grep -c -E '^ *DFF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ spare_' "$NETLIST" || true)
echo "spare flops (spare_*): $spare_flops, clock tied low, so they stay unknown and must reach no checked output"
[ "$status" -eq 0 ] || tail -5 "$log"
echo "simulation $((finished - start)) s"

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
