# rse_top functional mode

# Units are those of the kit Liberty (ps, fF)

# Clocks

create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        create_clock -name p${port}_rx_clk_${lane} -period 1505 [get_ports p${port}_rx_clk_${lane}]
    }
    create_clock -name p${port}_tx_clk -period 1505 [get_ports p${port}_tx_clk]
}
set link_clocks [get_clocks {p*_rx_clk_* p*_tx_clk}]
set_clock_uncertainty -setup 40 $link_clocks
set_clock_uncertainty -hold 8 $link_clocks

# Test controls
# Hold the scan mux and the scan flops in their functional setting. The shift
# mode has its own constraints file.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Widen the derate on the SRAMs to 10% because their Liberty is a single typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Receive link, against the rx clock at the pin

foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set words [get_ports p${port}_rx_data_${lane}[*]]
        set_input_delay -clock p${port}_rx_clk_${lane} -max 600 $words
        set_input_delay -clock p${port}_rx_clk_${lane} -min 80 $words
    }
}

# Transmit link, against the tx clock at the pin

foreach port {0 1 2 3} {
    set words [get_ports p${port}_tx_data_*]
    set_output_delay -clock p${port}_tx_clk -max 680 $words
    set_output_delay -clock p${port}_tx_clk -min -40 $words
}

# Fill and drain channels, against the mean core clock arrival

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set channel_inputs [get_ports {p*_fill_valid p*_fill_data[*] p*_drain_ready}]
set_input_delay {*}$outside -max 300 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs

set channel_outputs [get_ports {p*_fill_ready p*_drain_valid p*_drain_data[*]}]
set_output_delay {*}$outside -max 320 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Asynchronous inputs
# The core reset enters the top synchronizer, and the link resets and the
# downstream credit pins enter synchronizers inside the partitions, so they
# have no clock. Bound their flight and drop the hold check.
set async_inputs [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n p*_tx_credit[*]}]
set_max_delay 500 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Upstream credit outputs
# The credit bits leave a partition register straight to the pin, so they
# take the budget of the channel outputs.
set credit_outputs [get_ports p*_rx_credit[*]]
set_output_delay {*}$outside -max 320 $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# Scan ports
# Each chain is timed against the clock of its own domain. Chains 8N to 8N+2
# are in u_portN's core domain, 8N+3 to 8N+6 in its rx lanes and 8N+7 in its
# tx domain, and chains 32 and 33 are the top's own core registers. The scan
# pins carry no data in this mode and take only 20 ps of outside delay,
# because a partition's scan pins face north while the top's sit on the
# south edge beside it, about 200 um of wire apart.
for {set chain 0} {$chain < 34} {incr chain} {
    set port [expr {$chain / 8}]
    set index [expr {$chain % 8}]
    if {$chain >= 32 || $index < 3} {
        set chain_clock core_clk
    } elseif {$index < 7} {
        set chain_clock p${port}_rx_clk_[expr {$index - 3}]
    } else {
        set chain_clock p${port}_tx_clk
    }
    set outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$outside -max 20 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 20 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan outputs in functional mode
# A scan output carries no function while scan_en is 0, and the tester
# samples it only in shift, where the shift constraints time it against
# scan_clk. The chain ends leave the partitions on their north edges, about
# 200 um of wire from these pins, so the setup check moves to the next edge.
set_multicycle_path -setup 2 -to [get_ports scan_out[*]]
# Keep the hold check of the scan outputs on the launch edge.
set_multicycle_path -hold 1 -to [get_ports scan_out[*]]

# Scan inputs of the flops in functional mode
# scan_en is 0 in this mode, so every scan flop captures D and no path into
# an SI pin is ever captured. The kit's scan flops time SI against the clock
# whatever scan_en is, and the top's two chains hop between units up to a
# die width apart. The shift constraints time these paths at scan_clk, and
# the testbench checks that scan_en and scan_mode stay 0 in every
# functional run.
set_false_path -to [get_pins */SI]
