# Layout figures of a routed level

# Read the settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting FIGURES_LEVEL partition]
set report_dir [setting REPORT_DIR build/reports]

# Targets by level
# Utilization is in percent of the core, less the notch at the top. Channel
# widths are in um.
set targets {
    partition {design build/rse_port/final.odb top rse_port utilization 66.0 max_layer M6 notch 0}
    top {design build/rse_top/final.odb top rse_top utilization 62.0 max_layer M7 notch 1}
}
set limits {
    slvt_share 25.0
    channel 12.0
}
if {![dict exists $targets $level]} {
    puts "FAIL setup: FIGURES_LEVEL must be partition or top, not $level"
    exit 1
}
set target [dict get $targets $level]
set design [setting FIGURES_DESIGN [dict get $target design]]
dict set limits utilization [dict get $target utilization]

# Take tightened limits
# REPORT_LIMITS (name=value ...) can tighten one, which is how the report
# is seen to fail.
foreach pair [setting REPORT_LIMITS ""] {
    lassign [split $pair =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
        puts "FAIL setup: REPORT_LIMITS entry $pair names no limit of this report"
        exit 1
    }
    dict set limits $name $value
}
if {![file readable $design]} {
    puts "FAIL setup: cannot read $design"
    exit 1
}
file mkdir $report_dir
set report [open [file join $report_dir layout_$level.rpt] w]
puts $report "Layout figures of $design"

set failures 0
proc item {passed name text} {
    set word [expr {$passed ? "PASS" : "FAIL"}]
    puts "$word $name: $text"
    puts $::report "$word $name: $text"
    if {!$passed} {
        incr ::failures
    }
}

if {[catch {

# Read the routed database
puts "figures: reading $design"
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    error "no design in $design"
}
if {[$block getName] ne [dict get $target top]} {
    error "$design holds [$block getName], not [dict get $target top]"
}
set dbu [expr {double([$block getDefUnits])}]
proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Sort the instances
# Filler and decap cells fill the rows after routing, so they count in
# neither the cell share nor the utilization. Taps count as cells.
set macros {}
set cells {}
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        incr fill_count
    } else {
        lappend cells $inst
    }
}
puts "figures: [llength $macros] macros, [llength $cells] cells, $fill_count filler and decap cells"

# Count the SLVT cells
# Kit cell names end in _R, _L or _SL for RVT, LVT and SLVT.
set vt_count {R 0 L 0 SL 0 other 0}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr vt_count $flavor
    } else {
        dict incr vt_count other
    }
}
if {![llength $cells]} {
    error "no standard cells in $design"
}
set share [expr {100.0 * [dict get $vt_count SL] / [llength $cells]}]
item [expr {$share <= [dict get $limits slvt_share]}] "slvt share" \
    [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d, other %d; limit %.0f%%)" $share [llength $cells] \
        [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] [dict get $vt_count other] [dict get $limits slvt_share]]

# Find the notch
# The notch is the hard placement blockage in the north-east corner of the
# core, made by the top's floorplan.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set notch {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [box_of $blockage]
    if {[lindex $box 2] == $core_x1 && [lindex $box 3] == $core_y1} {
        set notch $box
    }
}
if {[dict get $target notch] && ![llength $notch]} {
    error "no hard blockage in the north-east corner of the core, so the L-shaped area is unknown"
}

# Measure the utilization
# Macros count, so at the top the partitions and SRAMs fill their share of
# the L-shaped area.
set core_area [expr {($core_x1 - $core_x0) / $dbu * ($core_y1 - $core_y0) / $dbu}]
set notch_area 0.0
if {[llength $notch]} {
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set notch_area [expr {($notch_x1 - $notch_x0) / $dbu * ($notch_y1 - $notch_y0) / $dbu}]
}
set used_area 0.0
set macro_area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set usable_area [expr {$core_area - $notch_area}]
set utilization [expr {100.0 * $used_area / $usable_area}]
item [expr {$utilization <= [dict get $limits utilization]}] utilization \
    [format "%.1f%% of %.0f um2 (core %.0f um2 less notch %.0f um2; macros %.0f um2, cells %.0f um2; limit %.0f%%)" \
        $utilization $usable_area $core_area $notch_area $macro_area [expr {$used_area - $macro_area}] [dict get $limits utilization]]

# Measure the channels
# A channel is the gap between two macros that face each other across x or
# y with no third macro in between.
set widest 0.0
set widest_pair ""
set channel_count 0
foreach first $macros {
    lassign [box_of $first] ax0 ay0 ax1 ay1
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        lassign [box_of $second] bx0 by0 bx1 by1
        if {$bx0 > $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            set gap [expr {($bx0 - $ax1) / $dbu}]
            set between [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        } elseif {$by0 > $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
            set gap [expr {($by0 - $ay1) / $dbu}]
            set between [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        } else {
            continue
        }
        set open 1
        foreach third $macros {
            if {$third ne $first && $third ne $second && [overlaps [box_of $third] $between]} {
                set open 0
                break
            }
        }
        if {!$open} {
            continue
        }
        incr channel_count
        if {$gap > $widest} {
            set widest $gap
            set widest_pair "[$first getName] and [$second getName]"
        }
    }
}
if {$channel_count} {
    item [expr {$widest <= [dict get $limits channel]}] channels \
        [format "%d channels, widest %.2f um between %s (limit %.0f um)" $channel_count $widest $widest_pair [dict get $limits channel]]
} else {
    item 1 channels "no macros face each other at this level, so there is no channel"
}

# Collect the routing layers in use
# Signal wires are read segment by segment, with both metal layers of each
# via. Supply wires are read from their special wire boxes.
set used {}
set signal_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        incr signal_nets
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
                dict incr used [[$decoder getLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                dict incr used [[$via getTopLayer] getName]
                dict incr used [[$via getBottomLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
                dict incr used [[$via getTopLayer] getName]
                dict incr used [[$via getBottomLayer] getName]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                dict incr used [[$box getTechLayer] getName]
            }
        }
    }
}
if {$signal_nets == 0} {
    error "no routed signal net in $design"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set names {}
set above {}
foreach layer_name [dict keys $used] {
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    lappend names [list [$layer getRoutingLevel] $layer_name]
    if {[$layer getRoutingLevel] > $top_level} {
        lappend above $layer_name
    }
}
set names [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
item [expr {[llength $above] == 0}] "routing layers" \
    "[join $names { }] in use on $signal_nets routed nets and the grid (limit M1 to [dict get $target max_layer])[expr {[llength $above] ? ", above it: [join $above { }]" : ""}]"

} message]} {
    puts "FAIL layout figures: $message"
    puts $report "FAIL layout figures: $message"
    close $report
    exit 1
}

close $report
if {$failures} {
    puts "LAYOUT FIGURES FAIL ($level)"
    exit 1
}
puts "LAYOUT FIGURES PASS ($level)"
