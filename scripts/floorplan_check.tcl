# Floorplan and scan check

# Targets by level
# Utilization counts every placed instance, macros included, over the core
# less the notch.
set targets {
    top {
        top rse_top utilization 62.0 max_layer M7 supply_layer M7 channel 12.0
        notch {0.35 0.45} chains 34
    }
    partition {
        top rse_port utilization 66.0 max_layer M6 supply_layer M6 channel 12.0
        notch {} chains 8
    }
}

proc usage {message} {
    puts "FAIL setup: $message"
    exit 1
}

foreach name {CHECK_DESIGN CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        usage "$name is not set"
    }
}
set design $::env(CHECK_DESIGN)
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
    usage "CHECK_LEVEL must be top or partition, not $level"
}
set target [dict get $targets $level]
set scan_stage [expr {[info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : "stitched"}]
if {$scan_stage ni {stitched unstitched}} {
    usage "CHECK_SCAN must be stitched or unstitched, not $scan_stage"
}
if {![file exists $design]} {
    usage "$design does not exist"
}

set failures 0
proc item {passed name text} {
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

# Read the design
# A DEF needs the LEF files, technology first, in CHECK_LEFS.

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    if {![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq ""} {
        usage "CHECK_LEFS is not set for the DEF $design"
    }
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    usage "no design in $design"
}
if {[$block getName] ne [dict get $target top]} {
    usage "$design holds [$block getName], not [dict get $target top]"
}
set dbu [expr {double([$block getDefUnits])}]
proc um {value} {
    return [expr {$value / $::dbu}]
}
proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts "check: [$block getName] from $design, [llength $macros] macros, [llength $cells] cells"

# Find the notch
# It is the hard placement blockage in the north-east corner of the core.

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
set notch_area 0.0
if {[llength $notch]} {
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set notch_area [expr {[um [expr {$notch_x1 - $notch_x0}]] * [um [expr {$notch_y1 - $notch_y0}]]}]
}

# Check the utilization

set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set usable_area [expr {$core_area - $notch_area}]
set utilization [expr {100.0 * $placed_area / $usable_area}]
item [expr {$unplaced == 0}] placement "$unplaced instances unplaced"
item [expr {$utilization <= [dict get $target utilization]}] utilization \
    [format "%.1f%% of %.0f um2 (target %.0f%% or less)" $utilization $usable_area [dict get $target utilization]]

# Check the keep-outs

set notch_share [dict get $target notch]
if {[llength $notch_share]} {
    if {![llength $notch]} {
        item 0 keep-outs "no hard blockage in the north-east corner"
    } else {
        set width_share [expr {double($notch_x1 - $notch_x0) / ($core_x1 - $core_x0)}]
        set height_share [expr {double($notch_y1 - $notch_y0) / ($core_y1 - $core_y0)}]
        set shape_ok [expr {abs($width_share - [lindex $notch_share 0]) <= 0.01 && abs($height_share - [lindex $notch_share 1]) <= 0.01}]
        item $shape_ok notch [format "%.1f%% of the width and %.1f%% of the height (target %.0f%% and %.0f%%)" \
            [expr {100 * $width_share}] [expr {100 * $height_share}] [expr {100 * [lindex $notch_share 0]}] [expr {100 * [lindex $notch_share 1]}]]
        set intruders {}
        foreach inst [$block getInsts] {
            if {[overlaps [box_of $inst] $notch]} {
                lappend intruders [$inst getName]
            }
        }
        foreach row [$block getRows] {
            if {[overlaps [box_of $row] $notch]} {
                lappend intruders "row [$row getName]"
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[overlaps [corners $box] $notch]} {
                        lappend intruders "pin [$bterm getName]"
                    }
                }
            }
        }
        set missing {}
        set obstructed {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[corners $box] eq $notch} {
                lappend obstructed [[$box getTechLayer] getName]
            }
        }
        set max_level [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $max_level && [$layer getName] ni $obstructed} {
                lappend missing [$layer getName]
            }
        }
        item [expr {[llength $intruders] == 0}] keep-outs \
            "[llength $intruders] objects in the notch[expr {[llength $intruders] ? " ([join [lrange $intruders 0 4] {, }])" : ""}]"
        item [expr {[llength $missing] == 0}] notch-routing \
            "routing obstructions in the notch on [join [lsort $obstructed] { }][expr {[llength $missing] ? ", none on [join $missing { }]" : ""}]"
    }
} else {
    set outside {}
    foreach inst [$block getInsts] {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
            lappend outside [$inst getName]
        }
    }
    item [expr {[llength $outside] == 0}] keep-outs "[llength $outside] instances outside the core"
}

# Check the pin sides

proc pin_side {bterm} {
    set box [box_of $bterm]
    lassign $box x0 y0 x1 y1
    if {$y1 >= $::die_y1} { return north }
    if {$y0 <= $::die_y0} { return south }
    if {$x0 <= $::die_x0} { return west }
    if {$x1 >= $::die_x1} { return east }
    return inside
}
proc pin_x {bterm} {
    lassign [box_of $bterm] x0 y0 x1 y1
    return [expr {($x0 + $x1) / 2}]
}

set misplaced {}
set placed_pins 0
if {$level eq "top"} {
    for {set port 0} {$port < 4} {incr port} {
        set span_x0 $core_x1
        set span_x1 $core_x0
        foreach inst $macros {
            if {[string match u_buf${port}.* [$inst getName]]} {
                lassign [box_of $inst] x0 y0 x1 y1
                set span_x0 [expr {min($span_x0, $x0)}]
                set span_x1 [expr {max($span_x1, $x1)}]
            }
        }
        set group_span($port) [list $span_x0 $span_x1]
        set partition [$block findInst u_port$port]
        if {$partition eq "NULL"} {
            item 0 pins "no partition u_port$port"
            continue
        }
        lassign [box_of $partition] x0 y0 x1 y1
        set link_span($port) [list $x0 $x1]
    }
    set north_limit [expr {[llength $notch] ? $notch_x0 : $core_x1}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$bterm getBPins]]} {
            lappend misplaced "$name (no pin)"
            continue
        }
        incr placed_pins
        set side [pin_side $bterm]
        set x [pin_x $bterm]
        if {[regexp {^p([0-3])_(fill|drain)_} $name -> port]} {
            lassign $group_span($port) span_x0 span_x1
            if {$side ne "north" || $x < $span_x0 || $x > $span_x1} {
                lappend misplaced "$name ($side, not above port group $port)"
            }
        } elseif {[regexp {^p([0-3])_(rx|tx)_} $name -> port] || ([regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] && $chain < 32 && [set port [expr {$chain / 8}]] >= 0)} {
            lassign $link_span($port) span_x0 span_x1
            if {$side ne "south" || $x < $span_x0 || $x > $span_x1} {
                lappend misplaced "$name ($side, not beside u_port$port)"
            }
        } elseif {$side ne "north" || $x > $north_limit} {
            lappend misplaced "$name ($side, not on the north edge west of the notch)"
        }
    }
    set clock_x [pin_x [$block findBTerm core_clk]]
    set clock_offset [expr {abs($clock_x - $north_limit / 2.0) / $north_limit}]
    item [expr {$clock_offset <= 0.02}] clock-pin [format "core_clk %.1f um from the middle of the north edge west of the notch" [um [expr {abs($clock_x - $north_limit / 2.0)}]]]
} else {
    set rx_max $core_x0
    set tx_min $core_x1
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$bterm getBPins]]} {
            lappend misplaced "$name (no pin)"
            continue
        }
        incr placed_pins
        set side [pin_side $bterm]
        set x [pin_x $bterm]
        if {[regexp {^(rx|tx)_} $name -> direction]} {
            if {$side ne "south"} {
                lappend misplaced "$name ($side, not south)"
            }
            if {[regexp {^(rx|tx)_(data|clk)} $name]} {
                if {$direction eq "rx"} {
                    set rx_max [expr {max($rx_max, $x)}]
                } else {
                    set tx_min [expr {min($tx_min, $x)}]
                }
            }
        } elseif {$side ne "north"} {
            lappend misplaced "$name ($side, not north)"
        }
    }
    item [expr {$rx_max < $tx_min}] lane-order [format "receive lanes end at %.1f um, transmit lanes start at %.1f um" [um $rx_max] [um $tx_min]]
}
item [expr {[llength $misplaced] == 0 && $placed_pins > 0}] pin-sides \
    "[llength $misplaced] of $placed_pins pins misplaced[expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 4] {, }])" : ""}]"

# Check the macro orientation
# SRAMs stand upright in pairs: a flipped one (MY) with its pins on the east
# edge faces an unflipped one (R0) across the pin channel.

set bad_orient {}
set srams {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] eq "rse_port"} {
        if {$orient ne "R0"} {
            lappend bad_orient "[$inst getName] $orient"
        }
    } elseif {$orient ni {R0 MY}} {
        lappend bad_orient "[$inst getName] $orient"
    } else {
        lappend srams $inst
    }
}
set unpaired {}
set paired {}
foreach inst $srams {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set partner ""
    set best 0
    foreach other $srams {
        if {[$other getOrient] ne "R0"} {
            continue
        }
        lassign [box_of $other] ox0 oy0 ox1 oy1
        set gap [expr {$ox0 - $x1}]
        if {$oy0 == $y0 && $gap >= 0 && ($partner eq "" || $gap < $best)} {
            set partner $other
            set best $gap
        }
    }
    if {$partner eq "" || [um $best] > [dict get $target channel] || $partner in $paired} {
        lappend unpaired [$inst getName]
    } else {
        lappend paired $partner
    }
}
foreach inst $srams {
    if {[$inst getOrient] eq "R0" && $inst ni $paired} {
        lappend unpaired [$inst getName]
    }
}
if {[llength $macros]} {
    item [expr {[llength $bad_orient] == 0}] macro-orientation \
        "[llength $bad_orient] macros turned[expr {[llength $bad_orient] ? " ([join [lrange $bad_orient 0 4] {, }])" : ""}]"
    item [expr {[llength $unpaired] == 0}] sram-pairs \
        "[llength $paired] mirrored pairs, [llength $unpaired] SRAMs unpaired[expr {[llength $unpaired] ? " ([join [lrange $unpaired 0 4] {, }])" : ""}]"
} else {
    item 1 macro-orientation "no macros at this level"
}

# Check the channels
# A channel is the gap between two macros that face each other with no
# other macro between them.

set widest 0.0
set widest_pair ""
foreach a $macros {
    lassign [box_of $a] ax0 ay0 ax1 ay1
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        lassign [box_of $b] bx0 by0 bx1 by1
        set gap ""
        if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            set between [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            set gap [expr {$bx0 - $ax1}]
        } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
            set between [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            set gap [expr {$by0 - $ay1}]
        }
        if {$gap eq "" || $gap == 0} {
            continue
        }
        set blocked 0
        foreach c $macros {
            if {$c ne $a && $c ne $b && [overlaps [box_of $c] $between]} {
                set blocked 1
                break
            }
        }
        if {!$blocked && [um $gap] > $widest} {
            set widest [um $gap]
            set widest_pair "[$a getName] and [$b getName]"
        }
    }
}
item [expr {$widest <= [dict get $target channel]}] channels \
    [format "widest %.2f um%s (target %.0f um or less)" $widest [expr {$widest_pair ne "" ? " between $widest_pair" : ""}] [dict get $target channel]]

# Check the routing layers
# Pins, supply wires and signal wires stay at or below the level's top
# layer, and the supply pins are on its supply layer.

set tech [ord::get_db_tech]
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $max_level} {
                dict set high "pin [$bterm getName]" [$layer getName]
            }
            if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne [dict get $target supply_layer]} {
                dict set high "supply pin [$bterm getName]" [$layer getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
                dict set high "supply wire [$net getName]" [$layer getName]
            }
        }
    }
}

# Read the signal wire layers from a DEF of the design
set def_file $design
if {[file extension $design] eq ".odb"} {
    set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] floorplan_check_[pid].def]
    write_def $def_file
}
set wired 0
set channel [open $def_file r]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> layer_name]} {
        incr wired
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            dict set high "wire (unknown layer)" $layer_name
        } elseif {[$layer getRoutingLevel] > $max_level} {
            dict set high "signal wire" $layer_name
        }
    }
}
close $channel
if {$def_file ne $design} {
    file delete $def_file
}
item [expr {[dict size $high] == 0}] routing-layers \
    "M1 to [dict get $target max_layer], supply pins on [dict get $target supply_layer], $wired signal wire segments[expr {[dict size $high] ? ", above or off: [join [lrange [dict keys $high] 0 4] {, }]" : ""}]"

# Check the scan chains
# A chain runs from scan_in[k] through the scan inputs of its flops to
# scan_out[k]. At the top a chain may pass through a partition pin of the
# same index.

proc is_buffer {master_name} {
    return [regexp {^(BUF|HB|INV)} $master_name]
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Tell whether a net reaches a scan input or the chain's end through buffers
proc leads_on {net chain depth} {
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return 1
    }
    foreach load [net_loads $net] {
        set pin_name [[$load getMTerm] getName]
        if {$pin_name eq "SI" || [string match scan_in* $pin_name]} {
            return 1
        }
    }
    foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[is_buffer [[$inst getMaster] getName]] && [leads_on [output_of $inst] $chain [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Trace a clock pin back to its root port through buffers, gates and muxes
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "(unconnected)"
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "(undriven)"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_buffer $master_name]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match AO22* $master_name]} {
            set iterm [$inst findITerm A1]
        } else {
            return [$inst getName]
        }
    }
    return "(too deep)"
}

set stitched 0
set chain_lengths {}
set chain_faults {}
set sync_faults {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$in_port getNet]
    set flops {}
    set through ""
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        set next NULL
        set loads [net_loads $net]
        foreach load $loads {
            set inst [$load getInst]
            set pin_name [[$load getMTerm] getName]
            if {$pin_name eq "SI"} {
                lappend flops $inst
                set next [output_of $inst]
                break
            } elseif {[[$inst getMaster] getName] eq "rse_port" && [regexp {^scan_in\[(\d)\]$} $pin_name -> index]} {
                set through "[$inst getName]/scan_in\[$index\]"
                if {[regexp {^u_port(\d)$} [$inst getName] -> port] && 8 * $port + $index != $chain} {
                    lappend chain_faults "chain $chain enters $through"
                }
                set next [[$inst findITerm "scan_out\[$index\]"] getNet]
                break
            }
        }
        # Follow a buffer only where the net reaches no scan input itself
        if {$next eq "NULL"} {
            foreach load $loads {
                set inst [$load getInst]
                if {[is_buffer [[$inst getMaster] getName]] && [leads_on [output_of $inst] $chain 200]} {
                    set next [output_of $inst]
                    break
                }
            }
        }
        set net $next
    }
    if {!$ended} {
        if {[llength $flops] || $through ne ""} {
            lappend chain_faults "chain $chain stops after [llength $flops] flops"
        }
        continue
    }
    incr stitched
    lappend chain_lengths [llength $flops]
    set roots [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
    if {[llength $roots] > 1} {
        lappend chain_faults "chain $chain spans clocks [join $roots {, }]"
    }
    set falling [llength [lsearch -all [lmap flop $flops {[$flop getMaster] getName}] SDFL*]]
    puts "check: chain $chain, [llength $flops] flops ($falling falling-edge)[expr {$through ne "" ? " through $through" : ""}], clock [join $roots {, }]"
    # Pair every synchronizer first stage with its second stage
    set keys [lmap flop $flops {regsub {\$[^.]*$} [string map {\\ {}} [$flop getName]] {}}]
    foreach key $keys next_key [lrange $keys 1 end] {
        if {[regexp {^(.*\.)stage1(\[[0-9]+\])?$} $key -> prefix index] && $next_key ne "${prefix}stage2$index"} {
            lappend sync_faults "chain $chain has $key followed by [expr {$next_key eq "" ? "the chain's end" : $next_key}]"
        }
    }
    set rising_seen 0
    foreach flop $flops {
        set master_name [[$flop getMaster] getName]
        if {[string match SDFL* $master_name]} {
            if {$rising_seen} {
                lappend chain_faults "chain $chain has falling-edge flop [$flop getName] after a rising one"
                break
            }
        } else {
            set rising_seen 1
        }
    }
}
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
if {$scan_stage eq "unstitched"} {
    puts "SKIP scan-count: $stitched of [dict get $target chains] chains stitched, and the flow has not stitched them yet (CHECK_SCAN=unstitched)"
    puts "SKIP scan-longest: longest chain $longest flops so far (CHECK_SCAN=unstitched)"
} else {
    item [expr {$stitched == [dict get $target chains]}] scan-count \
        "$stitched of [dict get $target chains] chains stitched from scan_in to scan_out"
    if {![info exists ::env(CHECK_MAX_CHAIN)] || $::env(CHECK_MAX_CHAIN) eq ""} {
        item 0 scan-longest "longest chain $longest flops, and CHECK_MAX_CHAIN gives no limit"
    } else {
        item [expr {$longest <= $::env(CHECK_MAX_CHAIN)}] scan-longest "longest chain $longest flops (limit $::env(CHECK_MAX_CHAIN))"
    }
}
item [expr {[llength $sync_faults] == 0}] scan-sync \
    "[llength $sync_faults] synchronizer first stages not followed by their second stage[expr {[llength $sync_faults] ? " ([join [lrange $sync_faults 0 4] {; }])" : ""}]"
item [expr {[llength $chain_faults] == 0}] scan-order \
    "[llength $chain_faults] faults in partition pins, clock domain and edge order[expr {[llength $chain_faults] ? " ([join [lrange $chain_faults 0 4] {; }])" : ""}]"

# Report the verdict

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
