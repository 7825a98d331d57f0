# rse_top hold repair in mode shift

source [file join [file dirname [info script]] settings.tcl]

# Load the repaired layout with the shift-mode constraints
# In shift every register runs on scan_clk, so the scan paths and the
# functional paths into the partitions are timed for hold against one clock,
# which the flow's func-mode constraints never see.
read_views
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $build_dir eco.odb]
set ::clock_tree_built 1
read_sdc [file join $constraints_dir rse_top.shift.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set rules [file join $platform_dir rcx_patterns.rules]

route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end

# Repair hold, routed again where cells were added
route_repair_timing 0 $hold_margin $rules [list -droute_end_iter $route_iterations]

route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns
puts "shift: [route_wiring_faults] wiring faults"

save_stage shift
