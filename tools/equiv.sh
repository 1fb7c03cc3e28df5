#!/bin/bash
# Proves a netlist of the flow equal to the RTL, scan held off
# Usage: tools/equiv.sh NETLIST WORK_FOLDER SYNTHESIS_STAGES RTL_FILES...
set -euo pipefail

netlist=$1
work=$2
stages=$3
shift 3
threads=${THREADS:-4}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

libraries=()
for vt in RVT LVT SLVT; do
    for library in "$nldm"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
        case $library in *.gz) gunzip -c "$library" > "$work/in/$(basename "${library%.gz}")" ;; *) cp "$library" "$work/in/" ;; esac
        libraries+=("in/$(basename "${library%.gz}")")
    done
done
cp "$nldm/fakeram_256x64.lib" "$work/in/"
libraries+=("in/fakeram_256x64.lib")

# Reference without the scan outputs, which the RTL ties low
reference_libraries=()
for library in "${libraries[@]}"; do
    reference_libraries+=(--lib "$work/$library")
done
gatesyn ref --top hilo_fhm --threads "$threads" "${reference_libraries[@]}" \
    --remove-port scan_out -o "$work/in/reference.v" "$@"

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\b", "scan_out_unused", text)
text = re.sub(r"output\s*\[31:0\]\s*scan_out_unused\s*;", "wire [31:0] scan_out_unused;", text)
text = re.sub(r"(module\s+hilo_fhm\s*\((?:[^;]*?))\s*,?\s*scan_out_unused\s*", r"\1", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: hilo_fhm
verilog_design2_top: hilo_fhm
liberty_files: [${library_list%, }]
mode: reset
reset: {core_rst_n: 0, hresetn: 0, rx_rst_n_0: 0, rx_rst_n_1: 0, rx_rst_n_2: 0, rx_rst_n_3: 0, rx_rst_n_4: 0, rx_rst_n_5: 0, rx_rst_n_6: 0, rx_rst_n_7: 0}
reset_cycles: 8
golden_x: free
coarse_cells: true
clock: [core_clk, rx_clk_0, rx_clk_1, rx_clk_2, rx_clk_3, rx_clk_4, rx_clk_5, rx_clk_6, rx_clk_7, hclk, scan_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
hints: ['in/stages']
budget_wall_s: 900
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
eqcheck --config job.yaml
