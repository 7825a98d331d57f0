# rse_top clock tree and timing repair at both corners

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage place 0
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# Report the insertion delay and skew of core_clk across both levels
# The partition's view adds its own tree to the latency at its clock pin.
proc report_tree {} {
    foreach corner {ss ff} {
        report_clock_latency -clock core_clk -include_internal_latency -corner $corner
    }
    report_clock_skew -clock core_clk -include_internal_latency
}

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own with the
# partitions, clocked well before the registers beside them. They join the
# register tree once it is built.
set sram_clock_net {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $sram_clock_pin]
    dict set sram_clock_net [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "cts: [dict size $sram_clock_net] SRAM clock pins taken off the tree"

# Give each link clock a buffer at its partition pin
# A link clock reaches one partition pin and nothing else at the top, and
# the tree builder leaves so small a clock without a tree.
set link_buffers 0
foreach port_net [get_nets {p*_rx_clk_* p*_tx_clk}] {
    set name [get_full_name $port_net]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -buffer_name ${name}_root -net_name ${name}_tree
    incr link_buffers
}
puts "cts: $link_buffers link clock buffers"

# Build the trees
# core_clk runs from its north pin to the top's registers behind the clock
# mux and to the four partition pins. The partitions are balanced below.
# Lock the clock mux beside the core_clk pin
# Left free, the tree builder moved the mux to the middle of its loads and
# spent about 270 ps of wire before it.
foreach inst [$block getInsts] {
    if {[string match u_clock_mux.* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
route_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own at its clock pin, driven from the input
# of the buffer that feeds the nearest leaf, so that the leaf keeps its load.
# Fed from the leaf's own input, the SRAMs were clocked 40 to 120 ps after
# the registers beside them, which their read paths and their input hold
# paid for. The pin takes 25 fF, which a leaf-sized buffer drives too
# slowly over the width of the pin channel.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
if {![llength $leaves]} {
    error "cts: no leaf buffers on the register tree"
}
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set hung 0
dict for {name old_net} $sram_clock_net {
    set sram [$block findInst $name]
    set pin [$sram findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set parent ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set parent [$iterm getInst]
            set feed [[$parent findITerm A] getNet]
        }
    }

    # Copy the leaf's parent beside it for the SRAM
    # Hung straight on the parent's input net, the SRAM's wire loaded a trunk
    # net of the tree, which then reached its other leaves up to 35 ps late
    # once routed. The copy takes that wire, and the trunk sees one more pin.
    if {$parent ne ""} {
        set copy [odb::dbInst_create $block [$parent getMaster] "${name}_clock_copy"]
        lassign [$parent getLocation] copy_x copy_y
        $copy setLocation $copy_x $copy_y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $feed
        set feed [odb::dbNet_create $block "${name}_clock_copy"]
        $feed setSigType CLOCK
        [$copy findITerm Y] connect $feed
    }
    set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr hung
}
puts "cts: $hung SRAMs hung on the register tree"
detailed_placement

# Balance the partitions against the top's registers
# The tree builder balances each partition pin with its own tree only
# roughly. Delay buffers go in front of a partition clock pin until its
# registers come no earlier than the mean of the top's registers, less the
# allowance. The partition's view gives the
# delay of its own tree against the slew at its pin, for its earliest and
# latest register.
proc table_value {text start type slew} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values]} {
        error "cts: no $type on core_clk in the partition view"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
    if {![regexp $pattern $text -> index]} {
        error "cts: no template $template in the partition view"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}
set file [open $partition_lib_ss]
set partition_view [read $file]
close $file
set core_clk_pin [string first {pin("core_clk")} $partition_view]
if {$core_clk_pin < 0} {
    error "cts: no core_clk pin in $partition_lib_ss"
}
proc partition_latency {port} {
    set pin [get_pins u_port$port/core_clk]
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([table_value $::partition_view $::core_clk_pin min_clock_tree_path $slew] \
        + [table_value $::partition_view $::core_clk_pin max_clock_tree_path $slew]) / 2.0}]
    return [expr {[get_property $pin arrival_max_rise] + $inside}]
}
set sampled_clock_pins {}
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
    if {[incr index] % 97 == 0} {
        lappend sampled_clock_pins $pin
    }
}
proc register_latency {} {
    set total 0.0
    foreach pin $::sampled_clock_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $::sampled_clock_pins]}]
}
estimate_parasitics -placement
set target [expr {[register_latency] - $partition_allowance}]
foreach port {0 1 2 3} {
    set before [partition_latency $port]
    set added 0
    while {[partition_latency $port] < $target && $added < 40} {
        set pin [[$block findInst u_port$port] findITerm core_clk]
        lassign [$pin getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $partition_delay_buffer -load_pins [get_pins u_port$port/core_clk] \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0}]] \
            -buffer_name u_port${port}_clock_delay -net_name u_port${port}_clock_delay]
        incr added
        estimate_parasitics -placement
    }
    puts [format "cts: u_port%d registers at %.1f ps, %.1f ps after %d delay buffers, against %.1f ps at the top's registers" \
        $port $before [partition_latency $port] $added [expr {$target + $partition_allowance}]]
}
detailed_placement

# Give scan_clk a tree of its own to the partitions
# The partitions' views are of mode func, where their scan_clk pins reach no
# register, so placement took the scan_clk net for data and left chains of 20
# to 40 small buffers on it. In mode shift the partitions' registers were then
# clocked 1.1 to 3.0 ns after the pin, and the top's 0.55 to 0.78 ns (flat
# timing, record 012). Those buffers go. scan_clk then runs through a copy of
# the core_clk tree's branches to the four partition pins and to the top's
# clock mux, each copied buffer of the same cell beside its original, so that
# each partition's scan_clk pin follows the top's mux as its core_clk pin does.
# Delay buffers then even out what the lighter copy leaves, and the copy is
# kept from repair.
proc is_buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# The buffers from a port's net to a pin, from the port side
proc tree_path {pin port} {
    set path {}
    set net [$pin getNet]
    while {[set port_term [$net getBTerms]] eq "" || [[lindex $port_term 0] getName] ne $port} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            error "cts: [$pin getName] is not reached from $port through buffers"
        }
        set path [linsert $path 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $path
}
set scan_port_net [[$block findBTerm scan_clk] getNet]
set mux [$block findInst u_clock_mux.u_mux]
set scan_leaves {}
set old_buffers {}
set waiting [list $scan_port_net]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend waiting [[$inst findITerm Y] getNet]
        } else {
            lappend scan_leaves $iterm
        }
    }
}
set scan_leaf_names [lsort [lmap iterm $scan_leaves { $iterm getName }]]
set expected [lsort {u_clock_mux.u_mux/B1 u_port0/scan_clk u_port1/scan_clk u_port2/scan_clk u_port3/scan_clk}]
if {$scan_leaf_names ne $expected} {
    error "cts: scan_clk reaches $scan_leaf_names, not $expected"
}
foreach iterm $scan_leaves {
    $iterm disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cts: [llength $old_buffers] buffers taken off scan_clk"

# Copy the core_clk branches, the mux's first
set copies {}
set scan_tree_cells {}
set scan_tree_nets {}
set scan_pin_of {}
foreach {leaf core_pin} {u_clock_mux.u_mux/B1 A1 u_port0/scan_clk core_clk u_port1/scan_clk core_clk
                         u_port2/scan_clk core_clk u_port3/scan_clk core_clk} {
    lassign [split $leaf /] leaf_inst leaf_pin
    set inst [$block findInst $leaf_inst]
    set parent $scan_port_net
    foreach original [tree_path [$inst findITerm $core_pin] core_clk] {
        set name [$original getName]
        if {![dict exists $copies $name]} {
            set copy [odb::dbInst_create $block [$original getMaster] "scan_clk_tree_[dict size $copies]"]
            lassign [$original getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $parent
            set net [odb::dbNet_create $block "scan_clk_tree_[dict size $copies]_out"]
            $net setSigType CLOCK
            [$copy findITerm Y] connect $net
            dict set copies $name $copy
            lappend scan_tree_cells $copy
            lappend scan_tree_nets $net
        }
        set parent [[[dict get $copies $name] findITerm Y] getNet]
    }
    [$inst findITerm $leaf_pin] connect $parent
}
$scan_port_net setSigType CLOCK
puts "cts: scan_clk tree of [dict size $copies] buffers copied from core_clk"
detailed_placement

# Even out the copy against core_clk
# Each partition's scan_clk pin is to follow the mux's scan input by as much
# as its core_clk pin follows the mux's core_clk input. A clock on scan_clk
# for the measurement only is taken off again.
create_clock -name scan_clk_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
proc scan_lag {port} {
    expr {([arrival u_port$port/core_clk] - [arrival u_clock_mux.u_mux/A1])
        - ([arrival u_port$port/scan_clk] - [arrival u_clock_mux.u_mux/B1])}
}
proc add_scan_delay {pin x y} {
    insert_buffer -buffer_cell $::partition_delay_buffer -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0}]] \
        -buffer_name scan_clk_delay -net_name scan_clk_delay
    estimate_parasitics -placement
}
# A delay buffer moves a lag by about 15 ps, and scan_clk runs at 10 ns, so a
# partition may lag or lead core_clk's arrangement by up to 15 ps (the
# tolerance below). The mux's scan input is delayed
# first, until no partition leads; then each partition that lags by more than
# the tolerance is delayed, one buffer at a time.
set scan_clock_tolerance 15
estimate_parasitics -placement
set scan_delays 0
lassign [$mux getLocation] mux_x mux_y
while {[tcl::mathfunc::min {*}[lmap port {0 1 2 3} { scan_lag $port }]] < -$scan_clock_tolerance} {
    if {[incr scan_delays] > 20} {
        error "cts: the scan_clk tree leads core_clk after 20 delay buffers at the mux"
    }
    add_scan_delay u_clock_mux.u_mux/B1 $mux_x $mux_y
}
foreach port {0 1 2 3} {
    lassign [[[$block findInst u_port$port] findITerm scan_clk] getAvgXY] found pin_x pin_y
    set added 0
    while {[scan_lag $port] > $scan_clock_tolerance} {
        if {[incr added] > 20} {
            error "cts: u_port$port's scan_clk pin lags after 20 delay buffers"
        }
        add_scan_delay u_port$port/scan_clk $pin_x $pin_y
    }
    incr scan_delays $added
}
foreach port {0 1 2 3} {
    puts [format "cts: u_port%d scan_clk pin %.1f ps, core_clk pin %.1f ps after the mux input, at the slow corner" $port \
        [expr {[arrival u_port$port/scan_clk] - [arrival u_clock_mux.u_mux/B1]}] \
        [expr {[arrival u_port$port/core_clk] - [arrival u_clock_mux.u_mux/A1]}]]
}
puts "cts: $scan_delays scan_clk delay buffers"
delete_clock [get_clocks scan_clk_probe]

# Keep the scan_clk tree from repair, which takes it for data in mode func
set held 0
set waiting [list $scan_port_net]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    $net setDoNotTouch 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        [$iterm getInst] setDoNotTouch 1
        incr held
        lappend waiting [[[$iterm getInst] findITerm Y] getNet]
    }
}
puts "cts: $held scan_clk tree buffers held from repair"
detailed_placement

# Read the constraints again with the tree built
# The channel budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tree
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Time the tree
estimate_parasitics -placement
report_tree
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

save_stage cts
