# rse_top scan shift mode

# Units are those of the kit Liberty (ps, fF)

# Clock

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Select scan_clk at every clock root and the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Widen the derate on the SRAMs to 10% because their Liberty is a single typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan chains, against the mean scan clock arrival

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Functional ports, held by the tester during shift
# The functional clock pins are held too, since every clock root selects
# scan_clk in this mode.

set held_inputs [get_ports {core_clk p*_rx_clk_* p*_tx_clk p*_rx_data_* p*_fill_valid p*_fill_data[*] p*_drain_ready}]
set_input_delay {*}$outside -max 1000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs

set held_outputs [get_ports {p*_tx_data_* p*_rx_credit[*] p*_fill_ready p*_drain_valid p*_drain_data[*]}]
set_output_delay {*}$outside -max 1000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs

# Asynchronous inputs
# The core reset enters the top synchronizer, and the link resets and the
# downstream credit pins enter synchronizers inside the partitions, so they
# have no clock. Bound their flight and drop the hold check.
set async_inputs [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n p*_tx_credit[*]}]
set_max_delay 500 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
