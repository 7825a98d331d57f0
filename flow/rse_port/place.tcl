# rse_port global placement

source [file join [file dirname [info script]] settings.tcl]

read_stage pdn
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the instances of one unit by hierarchical name
# The database keeps the netlist's escaped brackets, so they are dropped before
# the names are matched.
proc unit_insts {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Sum the cell area of a list of instances
proc unit_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Fence one unit into one or more boxes of the core
proc fence {name insts boxes} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set ::fenced_area [expr {$::fenced_area + $area}]
    set ::fenced_cell_area [expr {$::fenced_cell_area + [unit_area $insts]}]
    puts [format "place: %-10s %6d cells in %s (%.0f%%)" $name [llength $insts] \
        [join [lmap box $boxes { format "%.1f %.1f %.1f %.1f" {*}$box }] " + "] [expr {100.0 * [unit_area $insts] / $area}]]
}

# Read the core outline
set fenced_area 0.0
set fenced_cell_area 0.0
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set middle [expr {$die_width / 2.0}]

# Receive lanes
# Each lane's capture flops, elastic buffer and synchronizers sit right above
# its eighth of the south edge, which keeps every Gray bus short.
set lane_span [expr {$die_width / 8.0}]
set south_top $core_y0
for {set lane 0} {$lane < 4} {incr lane} {
    set insts [unit_insts "g_rx\\\[$lane\\\].*"]
    set x0 [expr {max($core_x0, $lane * $lane_span)}]
    set x1 [expr {($lane + 1) * $lane_span}]
    set height [expr {[unit_area $insts] / $region_density / ($x1 - $x0)}]
    fence rx_lane_$lane $insts [list [list $x0 $core_y0 $x1 [expr {$core_y0 + $height}]]]
    set south_top [expr {max($south_top, $core_y0 + $height)}]
}

# Receive queue
# The deskew and the receive queue sit right above the rx lanes in the
# south-west, so the flit register, the queue and its head select stay
# within one corner of the die.
set insts [concat [unit_insts u_deskew.*] [unit_insts u_rx_queue.*]]
set x1 [expr {4 * $lane_span}]
set height [expr {[unit_area $insts] / $region_density / ($x1 - $core_x0)}]
fence receive $insts [list [list $core_x0 $south_top $x1 [expr {$south_top + $height}]]]
set south_top [expr {$south_top + $height}]

# Transmit corner
# Flit assembly, the CRC generator and the transmit buffer sit in the
# south-east above the tx pins.
set insts [unit_insts u_tx.*]
set height [expr {[unit_area $insts] / $region_density / ($core_x1 - $middle)}]
fence transmit $insts [list [list $middle $core_y0 $core_x1 [expr {$core_y0 + $height}]]]
set transmit_top [expr {$core_y0 + $height}]

# Staging prefetch and drain output
# The prefetch queue holds each lane's shard and residual words, so it runs
# along the north edge above the lanes. The drain output takes the rest of
# that edge from the first drain pin eastward.
set drain_x0 $core_x1
foreach bterm [$block getBTerms] {
    if {[string match drain_* [$bterm getName]]} {
        set drain_x0 [expr {min($drain_x0, [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] xMin]])}]
    }
}
set north_bottom $core_y1
foreach {name unit x0 x1} [list prefetch u_prefetch $core_x0 $drain_x0 drain u_drain_out $drain_x0 $core_x1] {
    set insts [unit_insts $unit.*]
    set height [expr {[unit_area $insts] / $region_density / ($x1 - $x0)}]
    fence $name $insts [list [list $x0 [expr {$core_y1 - $height}] $x1 $core_y1]]
    set north_bottom [expr {min($north_bottom, $core_y1 - $height)}]
}

# Reduction band
# The lanes, rse_block_scale and their sideband pipeline share one band
# across the middle, between the prefetch queue that feeds them and the
# transmit corner that takes their output. Inside it the placer gathers the
# lanes around rse_block_scale, which collects every lane's block maximum
# and returns the new scale to all sixteen. The band also takes the step
# between the receive side and the transmit corner, and is only as tall as
# the unit needs, because a region is closed to every cell outside its group.
set insts [unit_insts u_reduce.*]
if {$south_top > $transmit_top} {
    set step [list $middle $transmit_top $core_x1 $south_top]
} else {
    set step [list $core_x0 $south_top $middle $transmit_top]
}
set band_bottom [expr {max($south_top, $transmit_top)}]
set rest [expr {[unit_area $insts] / $region_density - ($core_x1 - $middle) * abs($south_top - $transmit_top)}]
set band_top [expr {$band_bottom + $rest / ($core_x1 - $core_x0)}]
if {$band_top > $north_bottom} {
    error [format "place: the reduction band reaches %.1f um, above the prefetch queue at %.1f um" $band_top $north_bottom]
}
fence reduce $insts [list $step [list $core_x0 $band_bottom $core_x1 $band_top]]

# Check the room left outside the regions
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $fenced_area}]
set free_cells [expr {[unit_area [$block getInsts]] - $fenced_cell_area}]
puts [format "place: %.0f um2 of cells outside the regions in %.0f um2 (%.0f%%)" $free_cells $free_area [expr {100.0 * $free_cells / $free_area}]]
if {$free_cells > $place_density * $free_area} {
    error "place: the regions leave too little room for the other cells"
}

# Place against the timing of the SDC
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
