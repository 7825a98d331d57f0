# rse_port scan shift mode

set_units -time ps -capacitance fF

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode
# Hold both scan controls at 1, so every root clock mux passes scan_clk and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set data_inputs [get_ports {core_rst_n rx_data_* rx_rst_n tx_rst_n tx_credit* stage_valid stage_first stage_data* cfg_valid cfg_write cfg_addr* cfg_wdata* drain_credit scan_in*}]
set clock_inputs [get_ports {core_clk rx_clk_* tx_clk scan_clk}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_inputs

source /opt/signoff/sdc.tcl

# Scan and data ports
# Every register runs on scan_clk here, so the scan ports and the functional
# ports alike are timed against its mean arrival with a slow tester's budget.
set synchronous_inputs [get_ports {core_rst_n rx_data_* stage_valid stage_first stage_data* cfg_valid cfg_write cfg_addr* cfg_wdata* drain_credit scan_in*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $synchronous_inputs
set_input_delay {*}$outside -min 100 $synchronous_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous link inputs
# rx_rst_n, tx_rst_n and tx_credit have no clock in any mode and land only on
# synchronizer first stages, so they keep the functional bound and no hold check.
set async_inputs [get_ports {rx_rst_n tx_rst_n tx_credit*}]
set_max_delay 500 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
