# rse_top supply patch on the routed layout
#
# Two faults of the supply grid that the router reports on the routed top
# are mended here, on the routed database, with no signal wire touched:
#
# - Cut spacing on V6: the SRAM grid puts its own M6-M7 vias beside the core
#   grid's, closer than the cut spacing rule. Each supply via on V6 that
#   stands within the rule's reach of a larger one of the same net is
#   removed; the larger one joins the same M6 and M7 shapes.
# - M5 pins over M5 straps: the straps run to the north and south die
#   edges, and some of the top's M5 pins sit on them or within the spacing
#   rule of them. Each such strap is cut back from the die edge, and the
#   via stacks from the M2 rails up to it in the part cut away go with it.
#
# The stage then checks that every supply shape and every cell's supply pin
# still reaches the grid's top straps, and stops if one does not.

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage shift

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Reach of the rules, in database units
# V6 cut spacing is 45 nm; a via whose outline comes within 100 nm of a
# larger via's counts as beside it. M5 needs 72 nm beside a wide strap and
# 40 nm end to end: a strap is cut back where a pin lies within 80 nm of it
# sideways, and then ends 200 nm from the die edge, 116 nm past the pins'
# 84 nm depth.
set via_reach [expr {round(0.100 * $dbu)}]
set strap_side [expr {round(0.080 * $dbu)}]
set strap_trim [expr {round(0.200 * $dbu)}]

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc box_area {box} {
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

# V6 vias of the SRAM grid beside the core grid's
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [via_layers $box] eq {M6 M7}} {
                lappend vias $box
            }
        }
    }
    # Bucket the vias by position, so that each is compared with its
    # neighbours only.
    set bucket_size [expr {round(5.0 * $dbu)}]
    array unset bucket
    foreach box $vias {
        lappend bucket([expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]) $box
    }
    set doomed {}
    foreach box $vias {
        set bx [expr {[$box xMin] / $bucket_size}]
        set by [expr {[$box yMin] / $bucket_size}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$bx + $dx}],[expr {$by + $dy}]
                if {![info exists bucket($key)]} continue
                foreach other $bucket($key) {
                    if {$other eq $box} continue
                    set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
                    set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
                    if {$gap_x >= $via_reach || $gap_y >= $via_reach} continue
                    if {[box_area $box] < [box_area $other]} {
                        dict set doomed $box 1
                    }
                }
            }
        }
    }
    foreach box [dict keys $doomed] {
        odb::dbSBox_destroy $box
        incr removed_vias
    }
    puts "patch: $net_name: [dict size $doomed] of [llength $vias] M6-M7 vias removed beside larger ones"
}

# M5 straps under the pins at the north and south die edges
set edge_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMin] <= [$die yMin]} {
                lappend edge_pins [list south [$box xMin] [$box xMax] [$box yMax]]
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend edge_pins [list north [$box xMin] [$box xMax] [$box yMin]]
            }
        }
    }
}
set deepest 0
foreach pin $edge_pins {
    lassign $pin side x0 x1 y
    set depth [expr {$side eq "south" ? $y - [$die yMin] : [$die yMax] - $y}]
    set deepest [expr {max($deepest, $depth)}]
}
if {$deepest + round(0.040 * $dbu) > $strap_trim} {
    error "patch: M5 pins reach [expr {double($deepest) / $dbu}] um into the die, too deep for the strap cut"
}
puts "patch: [llength $edge_pins] M5 pins on the north and south edges, at most [expr {double($deepest) / $dbu}] um deep"

set cut_straps 0
set removed_edge_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set straps {}
        set edge_vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[lindex [via_layers $box] 1] in {M3 M4 M5}
                    && ([$box yMin] < [$die yMin] + $strap_trim || [$box yMax] > [$die yMax] - $strap_trim)} {
                    lappend edge_vias $box
                }
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in {M2 M3 M4}
                && ([$box yMax] <= [$die yMin] + $strap_trim || [$box yMin] >= [$die yMax] - $strap_trim)} {
                lappend edge_vias $box
                continue
            }
            if {$layer_name ne "M5"} continue
            if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
                lappend straps $box
            }
        }
        foreach box $straps {
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set hit_south 0
            set hit_north 0
            foreach pin $edge_pins {
                lassign $pin side px0 px1
                if {$px1 + $strap_side <= $x0 || $px0 - $strap_side >= $x1} continue
                if {$side eq "south" && $y0 <= [$die yMin]} { set hit_south 1 }
                if {$side eq "north" && $y1 >= [$die yMax]} { set hit_north 1 }
            }
            if {!$hit_south && !$hit_north} continue
            set new_y0 [expr {$hit_south ? [$die yMin] + $strap_trim : $y0}]
            set new_y1 [expr {$hit_north ? [$die yMax] - $strap_trim : $y1}]
            if {$new_y1 <= $new_y0} {
                error "patch: the $net_name strap at x [expr {double($x0) / $dbu}] um is too short to cut back"
            }
            # The via stacks in the part cut away go too, with the pads
            # between their cuts, so that nothing of them is left on M2 to M4.
            foreach via $edge_vias {
                if {[$via xMin] < $x0 - $strap_side || [$via xMax] > $x1 + $strap_side} continue
                if {[$via xMax] <= $x0 || [$via xMin] >= $x1} continue
                if {($hit_south && [$via yMin] < $new_y0) || ($hit_north && [$via yMax] > $new_y1)} {
                    odb::dbSBox_destroy $via
                    incr removed_edge_vias
                    set edge_vias [lsearch -all -inline -not -exact $edge_vias $via]
                }
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $new_y1 $shape
            incr cut_straps
        }
    }
}
puts "patch: $cut_straps M5 straps cut back from the die edge, $removed_edge_vias supply vias and pads removed with them"

# Every shape and cell pin of each supply must still be joined to the rest.
# The check returns 1 only then, and its own messages list any island.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} result]} {
        error "patch: the $net_name grid check failed: $result"
    }
    if {$result ne "1"} {
        error "patch: the $net_name grid check found it unconnected ($result)"
    }
}
puts "patch: supply grid check done"

save_stage patch
