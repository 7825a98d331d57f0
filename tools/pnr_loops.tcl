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
