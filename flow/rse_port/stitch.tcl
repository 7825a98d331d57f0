# rse_port scan stitching and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname $::env(PNR_HOOKS)] pnr_repair.tcl]

read_stage global_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the placement regions
# Global placement has put every unit in its place. Repair buffers join no
# group, and legalization would push them out of every region.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Sort the flops of each domain
# Chains 0 to 2 take the core domain, 3 to 6 the rx lanes and 7 the tx
# domain. Each domain runs in a serpentine over rows of placement, with its
# falling-edge flops first.
set domains {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk}
set chains_per_domain {3 1 1 1 1 1}
set row_band 5.4

proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $::row_band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Key a register by its RTL name, without the escapes and the cell tag
proc register_key {name} {
    regsub {\$[^.]*$} [string map {\\ {}} $name] {} key
    return $key
}

# Pair each synchronizer's first stage with its second
set stage_two {}
foreach inst [$block getInsts] {
    set key [register_key [$inst getName]]
    if {[regexp {^(.*\.)stage1(\[[0-9]+\])?$} $key -> prefix index]} {
        dict set stage_two $key "${prefix}stage2$index"
    }
}
# Find the domain of every scan flop
set by_key {}
set domain_of {}
foreach clock $domains {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set by_key [register_key [$inst getName]] $inst
        dict set domain_of [$inst getName] $clock
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $domain_of [$inst getName]]} {
            error "stitch: [$inst getName] is clocked by no functional clock"
        }
    }
}

# Order each domain
# A synchronizer's second stage follows its first at once, so no chain ends
# on a first stage and the first stage feeds nothing else.
set second_keys [dict values $stage_two]
set chain 0
foreach clock $domains count $chains_per_domain {
    set falling {}
    set rising {}
    foreach key [dict keys $by_key] {
        set inst [dict get $by_key $key]
        if {[dict get $domain_of [$inst getName]] ne $clock || $key in $second_keys} continue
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
            set second [dict get $stage_two $key]
            if {![dict exists $by_key $second]} {
                error "stitch: no second stage $second for [$inst getName]"
            }
            lappend order [dict get $by_key $second]
        }
    }
    
    # Cut the domain into its chains, never between the two stages
    set size [expr {int(ceil([llength $order] / double($count)))}]
    set members {}
    foreach inst $order {
        lappend members $inst
        set pending [dict exists $stage_two [register_key [$inst getName]]]
        if {[llength $members] >= $size && !$pending} {
            set chain_members($chain) $members
            set members {}
            incr chain
        }
    }
    if {[llength $members]} {
        set chain_members($chain) $members
        incr chain
    }
}
if {$chain != $scan_chains} {
    error "stitch: the domains gave $chain chains, not $scan_chains"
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

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members $chain_members($chain)
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $head connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        incr stitched
    }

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
    $tail connect $net
    puts [format "stitch: chain %d, %d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
if {$stitched != $flops} {
    error "stitch: $stitched of $flops scan flops are on a chain"
}

# Buffer the ports and repair the nets
# buffer_ports leaves out the scan controls, which are held by case analysis
# in both modes, so they get their port buffers here. scan_en reaches every
# flop, and repair builds its tree only where it also buffers ports held by
# case analysis.
estimate_parasitics -placement
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design_with_case_ports
repair_timing -setup
detailed_placement
check_placement

# Time the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

save_stage place
