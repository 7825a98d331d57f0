# rse_top scan stitching and placement repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname $::env(PNR_HOOKS)] pnr_repair.tcl]
set_thread_count $thread_count

read_stage global_place
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers
set_estimate_model $estimate_model

# Key a register by its RTL name, without the escapes and the cell tag
proc register_key {name} {
    regsub {\$[^.]*$} [string map {\\ {}} $name] {} key
    return $key
}

# Order flops in a serpentine over bands of rows, from the north edge down
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {-int([ord::dbu_to_microns $y] / $::scan_row_band)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Find the top's scan flops
# Every one of them is clocked by core_clk through the top's clock mux.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set core_flops {}
foreach cell [all_registers -clock core_clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend core_flops $inst
    }
}
if {[llength $core_flops] != [llength $flops]} {
    error "stitch: [llength $flops] scan flops, but core_clk clocks [llength $core_flops] of them"
}

# Pair each synchronizer's first stage with its second
set by_key {}
foreach inst $flops {
    dict set by_key [register_key [$inst getName]] $inst
}
set stage_two {}
dict for {key inst} $by_key {
    if {[regexp {^(.*\.)stage1(\[[0-9]+\])?$} $key -> prefix index]} {
        set second "${prefix}stage2$index"
        if {![dict exists $by_key $second]} {
            error "stitch: no second stage $second for [$inst getName]"
        }
        dict set stage_two $key $second
    }
}
set second_keys [dict values $stage_two]

# Order the domain
# Falling-edge flops lead. A synchronizer's second stage follows its first at
# once, so no chain ends on a first stage and the first stage feeds nothing
# else.
set falling {}
set rising {}
dict for {key inst} $by_key {
    if {$key in $second_keys} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
    } else {
        lappend rising $inst
    }
}
set order {}
foreach inst [concat [serpentine $falling] [serpentine $rising]] {
    lappend order $inst
    set key [register_key [$inst getName]]
    if {[dict exists $stage_two $key]} {
        lappend order [dict get $by_key [dict get $stage_two $key]]
    }
}

# Cut the order into the chains, never between the two stages
set size [expr {int(ceil([llength $order] / double([llength $scan_chains])))}]
set chain_index 0
set members {}
foreach inst $order {
    lappend members $inst
    set pending [dict exists $stage_two [register_key [$inst getName]]]
    if {[llength $members] >= $size && !$pending && $chain_index < [llength $scan_chains] - 1} {
        set chain_members([lindex $scan_chains $chain_index]) $members
        set members {}
        incr chain_index
    }
}
set chain_members([lindex $scan_chains $chain_index]) $members
if {$chain_index != [llength $scan_chains] - 1} {
    error "stitch: the flops filled [expr {$chain_index + 1}] chains, not [llength $scan_chains]"
}

# Stitch the chains
# The scan flops have only QN, so every chain inverts at each flop.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Put a buffer at a scan port, placed at its pin
proc port_buffer {bterm name} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min([$box yMin], [[$::block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set stitched 0
foreach chain $scan_chains {
    set members $chain_members($chain)
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail [$block findBTerm "scan_out\[$chain\]"]

    # Hand scan_out from its tie cell to the chain
    set tied [$tail getNet]
    if {$tied ne "NULL"} {
        $tail disconnect
        set ties [lmap iterm [$tied getITerms] { $iterm getInst }]
        if {[llength [$tied getBTerms]] == 0 && [llength $ties] == 1 && [string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
            odb::dbInst_destroy [lindex $ties 0]
            odb::dbNet_destroy $tied
        }
    }

    # Start the chain behind the scan_in port buffer
    set port_net [$head getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $head connect $port_net
    }
    set buffer [port_buffer $head "scan_in_${chain}_port"]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $net

    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        incr stitched
    }

    # End the chain in the scan_out port buffer
    set buffer [port_buffer $tail "scan_out_${chain}_port"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
        error "stitch: the net scan_out\[$chain\] is still in use"
    }
    [$buffer findITerm Y] connect $port_net
    $tail connect $port_net
    puts [format "stitch: chain %d, %d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
if {$stitched != [llength $flops]} {
    error "stitch: $stitched of [llength $flops] scan flops are on a chain"
}

# Repair the chain hops and the scan_en tree with the rest
estimate_parasitics -placement
repair_design_with_case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report the placed design

set reports [file join $build_dir reports]
file mkdir $reports
estimate_parasitics -placement
report_design_area
puts [format "place: WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > [file join $reports place_endpoints.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]
check_routability -report_file [file join $reports place_congestion.rpt]

# Save the placement

save_stage place
