# rse_port global routing and timing repair on its routes

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# The congestion report lists every gcell edge that overflows.
global_route -congestion_report_file [file join $build grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build grt_congestion_final.rpt]
check_placement

# Time the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_guides [file join $build grt.guide]
save_stage grt
