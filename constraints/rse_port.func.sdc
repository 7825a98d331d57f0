# rse_port functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Receive lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx_clk_$lane -period 1505 [get_ports rx_clk_$lane]
    set_clock_uncertainty -setup 40 [get_clocks rx_clk_$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk_$lane]
}

# Transmit clock
create_clock -name tx_clk -period 1505 [get_ports tx_clk]
set_clock_uncertainty -setup 40 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
# Hold the scan controls at 0, so the root clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set data_inputs [get_ports {core_rst_n rx_data_* rx_rst_n tx_rst_n tx_credit* stage_valid stage_first stage_data* cfg_valid cfg_write cfg_addr* cfg_wdata* drain_credit scan_in*}]
set clock_inputs [get_ports {core_clk rx_clk_* tx_clk scan_clk}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_inputs

source /opt/signoff/sdc.tcl

# Core interface
# A path between levels has about 380 ps with a register at each end and no
# logic between, so the outside of every core port is given 350 ps and the
# partition keeps the other 359 ps of the period from its pin to its register.
set core_inputs [get_ports {core_rst_n stage_valid stage_first stage_data* drain_credit cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {rx_credit* stage_req drain_valid drain_end drain_error drain_data* cfg_ready cfg_rvalid cfg_rdata*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 350 $core_inputs
set_input_delay {*}$core_outside -min 20 $core_inputs
set_output_delay {*}$core_outside -max 350 $core_outputs
set_output_delay {*}$core_outside -min -20 $core_outputs

# Receive lanes
# The words change from 80 to 600 ps after rx_clk_L at the pin and are
# captured on the falling edge.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk_$lane -max 600 [get_ports rx_data_$lane*]
    set_input_delay -clock rx_clk_$lane -min 80 [get_ports rx_data_$lane*]
}

# Transmit lanes
foreach lane {0 1 2 3} {
    set_output_delay -clock tx_clk -max 680 [get_ports tx_data_$lane*]
    set_output_delay -clock tx_clk -min -40 [get_ports tx_data_$lane*]
}

# Scan ports
# Chains 0 to 2 are in the core domain, 3 to 6 in rx lanes 0 to 3 and 7 in
# the tx domain, so each scan bit is timed against its own chain's clock.
set chain_clocks {core_clk core_clk core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk}
for {set chain 0} {$chain < 8} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 350 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 20 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 350 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min -20 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous link inputs
# rx_rst_n, tx_rst_n and tx_credit come from outside with no clock and land
# only on synchronizer first stages, so they get a delay bound and no hold check.
set async_inputs [get_ports {rx_rst_n tx_rst_n tx_credit*}]
set_max_delay 500 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Clock crossings
# Gray pointers, FIFO words and synchronized resets pass between core_clk and
# each link clock only through rse_sync or a FIFO read behind one, so every
# such path is bounded at 500 ps from launch and its hold check is dropped.
foreach link {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk} {
    set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $link]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $link]
    set_max_delay 500 -ignore_clock_latency -from [get_clocks $link] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $link] -to [get_clocks core_clk]
}
