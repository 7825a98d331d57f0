# Loops that a via closes through a pin's own metal
#
# Some cells, such as the clock gates' ICGx8DC, carry a pin on M1 and M2 joined
# by a via of the cell's own. The router can reach such a pin with an M2 wire
# that lies on the pin's M2 shape and still drop a via to its M1 shape, so the
# pin's own via closes a loop, which the wiring check faults. The router makes
# the same choice on every attempt. Here the wire is written again without
# that one via: the M2 wire still lands on the pin, and the wiring check is
# run again by the caller.

# Remove the via of a net's wire whose cut lies on a given point. The router
# writes each segment and via as a path of its own; a net whose wire branches
# by junction is left alone. Returns the number of vias removed.
proc remove_loop_via {net_name cut_layer x y} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "wire_loops: no net $net_name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "wire_loops: $net_name has no wire"
    }
    set op_names {}
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        dict set op_names [set ::odb::dbWireDecoder_$name] $name
    }

    # Read the wire into paths, each a list of operations
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [dict get $op_names [$decoder next]]
        switch $op {
            PATH {
                if {[llength $path]} {
                    lappend paths $path
                }
                set path [list [list PATH [$decoder getLayer] [$decoder getWireType] [$decoder getRule]]]
            }
            POINT {
                lappend path [list POINT {*}[$decoder getPoint]]
            }
            POINT_EXT {
                lappend path [list POINT_EXT {*}[$decoder getPoint_ext]]
            }
            TECH_VIA {
                lappend path [list TECH_VIA [$decoder getTechVia]]
            }
            VIA {
                lappend path [list VIA [$decoder getVia]]
            }
            RECT {
                lappend path [list RECT {*}[$decoder getRect]]
            }
            ITERM {
                lappend path [list ITERM [$decoder getITerm]]
            }
            BTERM {
                lappend path [list BTERM [$decoder getBTerm]]
            }
            END_DECODE {
                if {[llength $path]} {
                    lappend paths $path
                }
                break
            }
            default {
                error "wire_loops: $net_name holds a $op, which this step does not write again"
            }
        }
    }

    # Drop each path that is one via of the cut layer at the point
    set kept {}
    set removed 0
    foreach path $paths {
        if {[llength $path] == 3} {
            lassign $path head point via
            if {[lindex $point 0] in {POINT POINT_EXT} && [lindex $via 0] eq "TECH_VIA"
                && [lindex $point 1] == $x && [lindex $point 2] == $y} {
                set cut [[[lindex $via 1] getBottomLayer] getUpperLayer]
                if {[$cut getName] eq $cut_layer} {
                    incr removed
                    continue
                }
            }
        }
        lappend kept $path
    }
    if {!$removed} {
        return 0
    }

    # Write the wire again from the kept paths
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $kept {
        foreach item $path {
            set args [lrange $item 1 end]
            switch [lindex $item 0] {
                PATH {
                    lassign $args layer type rule
                    if {$rule eq "NULL" || $rule eq ""} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type $rule
                    }
                }
                POINT { $encoder addPoint {*}$args }
                POINT_EXT { $encoder addPoint {*}$args }
                TECH_VIA { $encoder addTechVia {*}$args }
                VIA { $encoder addVia {*}$args }
                RECT { $encoder addRect {*}$args }
                ITERM { $encoder addITerm {*}$args }
                BTERM { $encoder addBTerm {*}$args }
            }
        }
    }
    $encoder end
    return $removed
}
