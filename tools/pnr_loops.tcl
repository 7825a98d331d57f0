# Router hook: the loops that the router's wiring check finds

# Each loop as {net layer x y}, the point in database units
proc route_wiring_loops {} {
    sta::redirect_string_begin
    check_wiring -verbose
    set text [sta::redirect_string_end]
    set loops {}
    foreach {line name layer x y} [regexp -all -inline -line {^Loop (\S+) (M[0-9]+) \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend loops [list $name $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    }
    return $loops
}

# The wiring check's faults by kind, as a dict of kind (Loop, Open, DeadEnd
# and the like) to count. Every fault line is read; a count that differs from
# the check's own total stops the caller.
proc route_wiring_fault_kinds {} {
    sta::redirect_string_begin
    set total [check_wiring -verbose]
    set text [sta::redirect_string_end]
    set kinds {}
    set read 0
    foreach {line kind} [regexp -all -inline -line {^([A-Z][A-Za-z]*) \S+ M[0-9]+ \(} $text] {
        dict incr kinds $kind
        incr read
    }
    if {$read != $total} {
        error "route_wiring_fault_kinds: read $read fault lines of the check's $total"
    }
    return $kinds
}
