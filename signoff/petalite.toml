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

# each domain's in-reset state enters the other domain through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage*", "u_axi_reset_sync.second_stage*"]
to = ["u_registers.u_core_reset_synchronizer.first_stage*", "u_registers.u_axi_reset_synchronizer.first_stage*"]
reason = "in-reset state of the other domain, which falls asynchronously with that domain's reset port"
