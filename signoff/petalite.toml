# Petalite sign-off configuration for the base revision
include = "signoff/petalite.limits.toml"
design = "design.json"

[files]
synth = "build/petalite/1_synth.v"
odb = "build/petalite/6_final.odb"
gds = "build/petalite/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/petalite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/petalite_shift.sdc"]

# scan ports, timed against the clock of their chain in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in shift, where the tester holds the functional ports steady
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# both resets assert asynchronously and release through their own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released by petalite_reset_sync on their own clocks"

# in shift the tester drives every flop's reset directly through the bypass
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester holds the resets between shifts"

# The in-reset state of each domain enters the other through petalite_synchronizer. axi_clk is
# generated from core_clk, so sign-off sees one clock domain there and lists no crossing.

# bits that no register defines
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "the slave answers only OKAY or SLVERR, and bits 28, 29 and 31 are 0 in every register, the ID included"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has fields above bit 24"

[[allow]]
what = "unread_input"
names = ["s_sample_tdata[0]", "s_sample_tdata[16]"]
reason = "the 1/4 scaling (x + 2) >>> 2 never depends on bit 0 of I or Q"

# Cases that the main bench does not load, played one occasion each with every report and FLAGGED
# checked. energy_carry has tones whose energy sum carries from its lower half (tests/cases/README.rst).
[[extra_bench]]
top = "petalite_case_tb"
files = ["tests/petalite_case_tb.sv"]
plusargs = ["+case=energy_carry"]
