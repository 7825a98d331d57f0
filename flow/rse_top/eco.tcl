# rse_top timing repair on the routed layout
# Rounds of repair on extracted parasitics, each routed again in detail and
# kept only where it gains.

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage route
set_routing_layers -signal $routing_layers -clock $clock_layers
set rules [file join $platform_dir rcx_patterns.rules]

route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns

route_repair_timing $setup_margin $hold_margin $rules [list -droute_end_iter $route_iterations]

# Route again the nets that the wiring check faults
# Rounds after the first leave loops alone, as in the final stage.
set block [ord::get_db_block]
for {set round 1} {$round <= 6} {incr round} {
    if {$round == 1} {
        set nets [route_faulty_nets]
    } else {
        set nets [route_broken_nets]
    }
    if {![llength $nets]} break
    puts "eco: round $round, [llength $nets] nets routed again: [join $nets]"
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -or_seed $round -droute_end_iter $route_iterations
}

# Time the repaired layout
route_extract_for_timing $rules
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

puts "eco: [route_wiring_faults] wiring faults"

save_stage eco
