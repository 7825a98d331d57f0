include = ["signoff/rse_port.limits.toml", "signoff/rse_port.power.toml"]
design = "designs/rse_port.json"

[files]
synth = "build/rse_port/synth.v"
def = "build/rse_port/final.def"
gds = "build/rse_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n", "tx_rst_n", "tx_credit"]
reason = "link resets and the downstream credit bits come from outside with no clock"

[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.08, 0.6]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_data_*"
modes = ["func"]
output_ns = [-0.04, 0.68]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.35]
output_ns = [-0.02, 0.35]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
