name,figure,value
rse_port,bench_flit_latency_cycles,19
rse_port,bench_gelem_per_s,20.63
rse_port,bench_lanes,16
rse_port,bench_rx_latency_cycles,2
rse_port,cell_area_um2,25707.8
rse_port,core_area_um2,39936.8
rse_port,die_area_um2,40808.4
rse_port,excepted_endpoints,2396
rse_port,exceptions,12
rse_port,hold_slack_ns,0.008865
rse_port,max_delays_ns,0.5
rse_port,period_ns,0.709
rse_port,power_mw,62.7232
rse_port,setup_slack_ns,0.029295
rse_port,synth_cells,120269
rse_port,timed_endpoints,166474
rse_port,wire_length_um,854392
