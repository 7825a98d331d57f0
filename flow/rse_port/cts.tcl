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

# Put each root mux's select inverter beside its mux
# The tree builder moves a root mux to the middle of its loads, while the
# inverter that drives the mux's select input stays by the scan_mode pin. In
# record 008 the core clock mux's inverter drove about 140 um of wire, and the
# select input was 0.4 ps over its slew limit; repair leaves the net alone,
# since scan_mode is held by case analysis in both modes. The mux's other
# select input hangs on scan_mode itself, so that net already reaches the
# mux. Legalization below finds the inverter a site.
set block [ord::get_db_block]
set select_inverters 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *u_select_inv $name]} continue
    set mux [$block findInst "[string range $name 0 end-12]u_mux"]
    if {$mux eq "NULL"} {
        error "cts: no mux beside $name"
    }
    lassign [$mux getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr select_inverters
}
if {$select_inverters == 0} {
    error "cts: no clock mux select inverters"
}
puts "cts: $select_inverters select inverters moved beside their muxes"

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
