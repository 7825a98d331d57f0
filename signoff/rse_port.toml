include = ["signoff/rse_port.limits.toml", "signoff/rse_port.power.toml"]
# Tool sessions may take up to eight times their usual time-out. The timing
# audit of the routed partition searches from each port on its own, about
# 2.7 s a port at SS (record 012), and so runs for hours.
patience = 8
design = "designs/rse_port.json"

[files]
synth = "build/rse_port/synth.v"
def = "build/rse_port/final.def"
gds = "build/rse_port/final.gds"

# The partition bench's four runs, beside the top bench
[[extra_bench]]
top = "rse_port_tb"
files = ["tb/rse_port_tb.sv"]
inc = ["tb"]
timescale = "1ps/1ps"
plusargs = ["+test=descriptors", "+test=counters", "+test=sequence", "+test=restart"]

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[34]", "cfg_wdata[35]", "cfg_wdata[36]", "cfg_wdata[37]", "cfg_wdata[38]", "cfg_wdata[39]", "cfg_wdata[112]", "cfg_wdata[113]", "cfg_wdata[114]", "cfg_wdata[115]", "cfg_wdata[116]", "cfg_wdata[117]", "cfg_wdata[118]", "cfg_wdata[119]", "cfg_wdata[120]", "cfg_wdata[121]", "cfg_wdata[122]", "cfg_wdata[123]", "cfg_wdata[124]", "cfg_wdata[125]", "cfg_wdata[126]", "cfg_wdata[127]"]
reason = "descriptor bits [39:34] and [127:112] are reserved and written as zero (specification, Registers), so the partition reads none of them"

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

[[crossing]]
scheme = "synchroniser"
from = ["g_rx[*].u_rx_lane.u_buffer.read_live", "g_rx[*].u_rx_lane.u_buffer.write_alive", "g_rx[*].u_rx_lane.u_buffer.write_gray",
        "u_tx.u_buffer.read_gray", "u_tx.u_buffer.read_live", "u_tx.u_buffer.write_alive", "u_tx.u_buffer.write_gray"]
reason = "the Gray pointers and the live flags of the elastic buffers and the transmit buffer, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_tx.u_buffer.g_entry[*].entry_data"]
to = ["u_tx.tx_data_*"]
reason = "transmit buffer words, read only behind the synchronized write pointer, so a word is stable for two tx clocks before it is read"

[[crossing]]
scheme = "qualified"
from = ["g_rx[*].u_rx_lane.u_buffer.g_entry[*].entry_data"]
to = ["u_deskew.first_words", "u_deskew.flit_data",
      "g_rx[*].u_rx_lane.u_buffer.read_binary", "g_rx[*].u_rx_lane.u_buffer.read_gray",
      "u_deskew.locked", "u_deskew.lock_lost", "u_deskew.align_error", "u_deskew.skew_quiet",
      "u_deskew.slot", "u_deskew.second_word", "u_deskew.wait_cycles"]
reason = "elastic buffer entries, each a word and the alignment flag compared as it was captured, read through the head multiplexer only while the synchronized write pointer shows the head valid, so an entry is stable for two core clocks before the flit word registers take the word or the deskew's pop, lock and search registers take the flag"
