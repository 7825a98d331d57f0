include = ["signoff/rse_top.limits.toml", "signoff/rse_top.power.toml"]
# Tool sessions may take up to eight times their usual time-out. The timing
# audit of the routed partition searches from each port on its own, about
# 2.7 s a port at SS (record 012), and so runs for hours.
patience = 8
design = "designs/rse_top.json"

[vars]
partition = "build/rse_port/abstract"

[files]
synth = "build/rse_top/synth.v"
def = "build/rse_top/final.def"
gds = "build/rse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_top.shift.sdc"]

# Ports that the locked budgets leave open, as the constraints set them
# The shift mode holds the functional ports at the tester, 1 ns from the mean
# scan clock arrival.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "p*_rx_credit*"
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.02]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.02]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_rx_data_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_clk*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "core_clk"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_fill_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_drain_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_tx_data_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "p*_rx_credit*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "rse_port"
lef = "$partition/rse_port.lef"
gds = "build/rse_port/final.gds"
lib = { slow = "$partition/rse_port_ss.lib", typical = "$partition/rse_port_tt.lib", fast = "$partition/rse_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own two chains are stitched after global placement, and the partitions' chains pass straight through"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "the core reset comes from outside with no clock and enters rse_reset_sync at the top"

# The link resets and the credit bits pass straight to a partition's pins.
# Their synchronizers lie inside rse_port, whose own sign-off run judges them
# (its crossings check passes); sign-off does not look inside a hardened
# block, so at the top they are listed on their reason alone.
[[crossing]]
scheme = "other"
from = ["p0_rx_rst_n", "p0_tx_rst_n", "p0_tx_credit",
        "p1_rx_rst_n", "p1_tx_rst_n", "p1_tx_credit",
        "p2_rx_rst_n", "p2_tx_rst_n", "p2_tx_credit",
        "p3_rx_rst_n", "p3_tx_rst_n", "p3_tx_credit"]
reason = "link resets and downstream credit bits with no clock, wired straight to rse_port's rx_rst_n, tx_rst_n and tx_credit pins, which enter the partition's two-flop synchronizers"
