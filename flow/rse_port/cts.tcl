# rse_port clock trees and timing repair at both corners

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage place 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# Clock trees
# One tree for each clock, from the root mux at its pin: core_clk from the
# north edge, each rx_clk_L and tx_clk from the south edge. The skew bound
# leaves 15 ps of the 60 ps limit for routing.
route_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again with the tree built
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc [file join $build flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
catch {report_clock_latency}
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Time the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

save_stage cts
