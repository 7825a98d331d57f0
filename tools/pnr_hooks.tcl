# Router hooks for the layout scripts

# Nets whose wiring the router's own check faults (loops, opens, dead ends)
proc route_faulty_nets {} {
    sta::redirect_string_begin
    check_wiring -verbose
    set text [sta::redirect_string_end]
    set nets {}
    foreach {line name} [regexp -all -inline -line {^[A-Z][A-Za-z]* (\S+) M[0-9]} $text] {
        lappend nets $name
    }
    return [lsort -unique $nets]
}

# Nets with a wiring fault other than a loop (opens, dead ends)
proc route_broken_nets {} {
    sta::redirect_string_begin
    check_wiring -verbose
    set text [sta::redirect_string_end]
    set nets {}
    foreach {line kind name} [regexp -all -inline -line {^([A-Z][A-Za-z]*) (\S+) M[0-9]} $text] {
        if {$kind ne "Loop"} {
            lappend nets $name
        }
    }
    return [lsort -unique $nets]
}

# Count of wiring faults
proc route_wiring_faults {} {
    return [check_wiring]
}

# Router violations of the layout as it stands, written to a report
proc route_check {report} {
    detailed_route -check_only -output_drc $report
}

# Repair on extracted parasitics, each round routed again and kept only where it gains
proc route_repair_timing {setup_margin hold_margin rules {route_args {}}} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [concat [list -or_seed 0] $route_args]
}

# GDS of the design with the layouts of its cells
proc route_write_gds {technology cell_gds output {allow_empty {}}} {
    set options [list -tech $technology -cells $cell_gds]
    if {$allow_empty ne ""} {
        lappend options -allow_empty $allow_empty
    }
    write_gds {*}$options $output
}

# Clock trees from every clock source, with a bound on skew
# The root clock muxes are not copied. Copies split scan_clk over nets that
# the flow buffers as data, which left up to 250 ps between the copies'
# branches in mode shift and broke hold on the scan paths.
proc route_clock_trees {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -no_gate_clones
}

# Extraction handed straight to the timer
proc route_extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
