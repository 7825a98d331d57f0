# rse_top global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname $::env(PNR_HOOKS)] pnr_repair.tcl]
set_thread_count $thread_count

# Read the grid

read_stage pdn
set_routing_layers -signal $routing_layers
set_estimate_model $estimate_model

# Buffer the ports
# The scan controls are under case analysis in this mode, which buffer_ports
# passes over, so they get their buffers by hand.

buffer_ports
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_input -net_name ${port}_buffered
}

# Place the top's own cells
# scan_en reaches every scan flop, and repair builds its tree only where it
# also buffers ports held by case analysis, as the port is in this mode.

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Return the clock mux to the core_clk pin
# The pin's net also reaches the four partition clock pins, and global
# placement drew the mux about 320 um south toward them, so that the whole
# register tree started there. Legalization below finds it a site.
set block [ord::get_db_block]
set clock_pin [[$block findBTerm core_clk] getBBox]
set mux_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set mux_y [expr {[$clock_pin yMin] - 2 * [$block getDefUnits]}]
set mux_cells 0
foreach inst [$block getInsts] {
    if {[string match u_clock_mux.* [$inst getName]]} {
        $inst setLocation $mux_x $mux_y
        incr mux_cells
    }
}
if {$mux_cells == 0} {
    error "global_place: no clock mux cells"
}
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement
improve_placement -random_seed $place_seed

# Repair again the slews that legalization stretched
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement
check_placement -verbose

# Report the placed design

estimate_parasitics -placement
report_design_area
puts [format "global_place: WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max] [total_negative_slack -max]]

# Save the placement

save_stage global_place
