# Hilo-FHM sign-off, the part that release 2.0 and derivative C share
# The same netlist, constraints, clocks, scan and crossings in both layouts;
# each product's configuration includes this file beside the locked limits.

design = "design.json"

# The clock audit alone took over half an hour at this size
patience = 3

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

# Unread bus inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "every transfer is taken as single, unprotected and unlocked, and SEQ is served as NONSEQ, as the interface document states; the slave needs none of these bits"

# Crossings
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "outside shift a scan output shows its chain's last flop, whatever its domain, and nothing samples it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_hclk_reset.assert_stage[1]"]
modes = ["func"]
reason = "the bus reset, already on hclk, clears the core side of the register link through that side's own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer_*.write_pointer", "u_elastic_buffer_*.write_resetting", "u_ahb_regs.config_request", "u_ahb_regs.status_acknowledge", "u_core_registers.config_acknowledge", "u_core_registers.status_request"]
modes = ["func"]
reason = "Gray write pointer and rx reset state of each elastic buffer, and the four-phase request and acknowledge of the configuration and status links"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer_*.storage"]
to = ["u_elastic_buffer_*.rd_entry"]
modes = ["func"]
reason = "buffer entries are read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_image"]
to = ["u_core_registers.buildout", "u_core_registers.group_mode", "u_core_registers.lane_enable", "u_core_registers.status_flags"]
modes = ["func"]
reason = "the held configuration image is captured only on the synchronized request, and stays unchanged until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.status_image"]
to = ["u_ahb_regs.shadow_dwell", "u_ahb_regs.shadow_entry", "u_ahb_regs.shadow_exit", "u_ahb_regs.shadow_flags", "u_ahb_regs.shadow_lane_state"]
modes = ["func"]
reason = "the held status image is copied into the shadow only on the synchronized request, and stays unchanged until acknowledged"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "hresetn"]
modes = ["shift"]
reason = "resets are held inactive by the tester while scan_clk shifts every chain"

# Coverage
[[coverage.exclude]]
module = "group_aligner"
text = ["default: begin"]
reason = "the group state is only ever assigned armed, counting or running, so the fourth code cannot occur and the arm only returns it to armed"
