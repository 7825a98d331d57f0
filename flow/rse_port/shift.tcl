# rse_port hold repair in mode shift

source [file join [file dirname [info script]] settings.tcl]

# Load the repaired layout with the shift-mode constraints
# In shift every register runs on scan_clk, so functional D paths between
# domains and the scan paths are timed for hold against one clock, which
# the flow's func-mode constraints never see.
read_repair_libraries
read_db [file join $build eco.odb]
set ::clock_tree_built 1
read_sdc [file join $constraints $design.shift.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end

# Repair hold, routed again where cells were added
route_repair_timing 0 $hold_margin $rules

route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns
puts "shift: [route_wiring_faults] wiring faults"

save_stage shift
