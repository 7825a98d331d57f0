# rse_top global routing and timing repair on its routes

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage cts
set_routing_layers -signal $routing_layers -clock $clock_layers

# Buffer scan_mode toward the partition pins
# scan_mode is held by case analysis, and its port buffer takes every load off
# the port net, so no repair buffers the net behind it: one BUFx4 drove the
# clock mux and all four partition pins over about 1,000 um of wire. A chain of
# repeaters at most 100 um apart now runs down past the SRAM field and along
# the strip to a repeater beside each pin. Only the repeaters are legalized,
# and they are kept from later repairs.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[string match scan_mode_input* [$inst getName]]} {
        set scan_mode_driver $inst
    }
}
set driver_box [$scan_mode_driver getBBox]
set driver_x [expr {[$driver_box xMin] / double($dbu)}]
set driver_y [expr {[$driver_box yMin] / double($dbu)}]
set partition_top 0
set field_top 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
    } elseif {$master eq $sram_master} {
        set field_top [expr {max($field_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set branch_y [expr {$partition_top + 1.0}]

# Place each branch from its pin back to the trunk
set branch_heads {}
foreach port {0 1 2 3} {
    set pin [[$block findInst u_port$port] findITerm scan_mode]
    set x [expr {[lindex [$pin getAvgXY] 1] / double($dbu)}]
    set load [get_pins u_port$port/scan_mode]
    while {1} {
        set repeater [insert_buffer -buffer_cell $scan_port_buffer -load_pins $load -location [list $x $branch_y] \
            -buffer_name scan_mode_repeater -net_name scan_mode_repeated]
        set load [get_pins [get_full_name $repeater]/A]
        if {abs($x - $driver_x) <= $repeater_spacing} {
            break
        }
        set x [expr {$x + ($driver_x > $x ? $repeater_spacing : -$repeater_spacing)}]
    }
    lappend branch_heads $load
}

# Place the trunk from the strip up to the port buffer
set load $branch_heads
foreach y [list $branch_y [expr {$field_top + 1.0}] [expr {($field_top + $driver_y) / 2.0}]] {
    set repeater [insert_buffer -buffer_cell $scan_port_buffer -load_pins $load -location [list $driver_x $y] \
        -buffer_name scan_mode_repeater -net_name scan_mode_repeated -load_pins_on_diff_nets]
    set load [get_pins [get_full_name $repeater]/A]
}

# Legalize the repeaters alone
set repeaters {}
set held {}
foreach inst [$block getInsts] {
    if {[string match scan_mode_repeater* [$inst getName]]} {
        lappend repeaters $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set_dont_touch [get_cells [lmap inst $repeaters {$inst getName}]]
puts "grt: [llength $repeaters] repeaters on scan_mode"

# Global route
# The congestion report lists every gcell edge that overflows. A few edges at
# the notch's west edge, where port 3's nets turn down past the SRAM field,
# are left over in some placements (12 to 21 of about 6 million), and are left
# to the detailed router, whose violations the final stage counts.
global_route -congestion_report_file [file join $build_dir grt_congestion.rpt] -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes, then route the changed nets again
# Slews and loads are left to the clock tree stage and the routed repair,
# because repair_design stopped here with an internal error of the tool.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build_dir grt_congestion_final.rpt]
check_placement

# Time the global routes
estimate_parasitics -global_routing
foreach corner {ss ff} {
    report_clock_latency -clock core_clk -include_internal_latency -corner $corner
}
report_clock_skew -clock core_clk -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides [file join $build_dir grt.guide]
save_stage grt
