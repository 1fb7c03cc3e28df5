include = "signoff/hilo_fhm.limits.toml"
design = "design.json"

# The clock audit alone took over half an hour at this size
patience = 3

[files]
synth = "build/synth/hilo_fhm.v"
def = "build/layout/finish.def"
gds = "build/layout/hilo_fhm.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/hilo_fhm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hilo_fhm_shift.sdc"]

# SRAMs, with our own model in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_*", "hresetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "hresetn"]
modes = ["shift"]
reason = "resets are held inactive by the tester while scan_clk shifts every chain"

# Coverage
[[coverage.exclude]]
module = "clock_mux"
text = ["select_test ? test_clk : functional_clk"]
reason = "test_mode is held low in functional simulation. The scan clock path is exercised by the scan-shift simulation of the stitched netlist, because the RTL has no chains."

[[coverage.exclude]]
module = "group_aligner"
text = ["default: begin"]
reason = "the group state is only ever assigned armed, counting or running, so the fourth code cannot occur and the arm only returns it to armed"
