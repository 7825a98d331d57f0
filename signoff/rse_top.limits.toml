# rse_top: the top level, with four rse_port partitions and 48 SRAMs

kind = "block"
kit = "asap7"
cells = 25000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "p*_rx_clk_*"
modes = ["func"]
period_ns = 1.505
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "p*_tx_clk"
modes = ["func"]
period_ns = 1.505
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# receive words change 80 to 600 ps after rx_clk at the pin
[[timing.port]]
name = "p*_rx_data_*"
modes = ["func"]
input_ns = [0.08, 0.60]
against = "pin"

# transmit words: 680 ps output delay to tx_clk, 40 ps hold
[[timing.port]]
name = "p*_tx_data_*"
modes = ["func"]
output_ns = [-0.04, 0.68]
against = "pin"

# fill and drain channels, valid/ready on core_clk
[[timing.port]]
name = "p*_fill_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.32]
against = "mean"

[[timing.port]]
name = "p*_drain_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.32]
against = "mean"

# sustained workload: reduced elements per second against what the lanes and the link allow
[[goal]]
figure = "throughput_ratio"
value = "bench_gelem_per_s / min(bench_lanes * 1.41, 21.25)"
min = 0.98

# latency without contention, in core cycles
[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_flit_latency_cycles"
max = 20
