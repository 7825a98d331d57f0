# rse_port timing repair on the routed layout
# Rounds of repair on extracted parasitics, each routed again in detail and
# kept only where it gains.

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns

route_repair_timing $setup_margin $hold_margin $rules

# Buffer a clock mux's select input where its inverter lies far from the mux
# The clock tree stage moves each root mux among its loads, while the mux's
# select inverter stays by the scan_mode pin. In record 008 the core clock
# mux's inverter drove about 140 um of wire and its select input was 0.4 ps
# over its slew limit at SS; repair leaves that net alone, since scan_mode is
# held by case analysis in both modes. A buffer beside the inverter now drives
# the wire. The inverter and the scan_mode net stay as they are, so the timing
# views' pins do not change. Moving the inverter in the clock tree stage
# instead changed the whole layout after it (record 014).
set block [ord::get_db_block]
set select_nets {}
foreach inst [lsort [lmap i [$block getInsts] {$i getName}]] {
    if {![string match *u_select_inv $inst]} continue
    set inverter [$block findInst $inst]
    set mux [$block findInst "[string range $inst 0 end-12]u_mux"]
    if {$mux eq "NULL"} {
        error "eco: no mux beside $inst"
    }
    lassign [$inverter getLocation] x y
    lassign [$mux getLocation] mx my
    set distance [expr {(abs($x - $mx) + abs($y - $my)) / 1000.0}]
    if {$distance <= $select_buffer_distance} continue
    set net [[$inverter findITerm Y] getNet]
    set name [$net getName]
    set buffer [insert_buffer -buffer_cell $select_buffer_cell -net [get_nets $name] \
        -location [list [expr {$x / 1000.0 + 0.5}] [expr {$y / 1000.0}]] \
        -buffer_name "[string range $inst 0 end-12]select_buf" -net_name "[string range $inst 0 end-12]select"]
    lappend select_nets $name [[[$inverter findITerm Y] getNet] getName]
    puts "eco: $inst lies $distance um from its mux: [get_full_name $buffer] buffers it"
}
# Buffer the far loads of the scan_mode nets
# scan_mode enters by the north edge, and its nets reach the root muxes and
# the repair buffers by the south lanes. Repair leaves these nets alone for
# the same reason as the select inputs. In record 016 one port buffer drove
# the core clock mux's B2 pin 100 um away and a repair buffer 164 um away,
# 347.2 and 358.4 ps against 320 ps at SS. One buffer, halfway between the
# driver and the far loads, now drives the loads that lie beyond the select
# buffer distance.
foreach name [lsort [lmap n [$block getNets] {$n getName}]] {
    if {![string match scan_mode* $name]} continue
    set net [$block findNet $name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set far {}
    set far_x 0
    set far_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        if {(abs($lx - $x) + abs($ly - $y)) / 1000.0 <= $select_buffer_distance} continue
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set far_x [expr {$far_x + $lx}]
        set far_y [expr {$far_y + $ly}]
    }
    if {![llength $far]} continue
    set mid_x [expr {($x + $far_x / [llength $far]) / 2000.0}]
    set mid_y [expr {($y + $far_y / [llength $far]) / 2000.0}]
    set buffer [insert_buffer -buffer_cell $select_buffer_cell -load_pins [get_pins $far] \
        -location [list $mid_x $mid_y] -buffer_name scan_mode_far -net_name scan_mode_far]
    set far_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    lappend select_nets $name [$far_net getName]
    puts "eco: $name drives [llength $far] loads beyond $select_buffer_distance um: [get_full_name $buffer] at ($mid_x, $mid_y) drives them"
}

if {[llength $select_nets]} {
    detailed_placement
    global_route -start_incremental
    foreach name [lsort -unique $select_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -or_seed 0
}

# Route again the nets that check_wiring faults
# The router counts a wire that closes a loop as no violation, but the
# wiring check does. Such nets lose their wires and are routed anew.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set nets [route_faulty_nets]
    if {![llength $nets]} break
    puts "eco: round $round, [llength $nets] nets routed again: [join $nets]"
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -or_seed $round
}

# Take out the vias that close a loop through a pin's own metal
# With the select inverters beside their muxes, three such loops on two clock
# nets came back in every round above (ICGx8DC clock pins, which have M1 and
# M2 shapes joined inside the cell).
source [file join [file dirname $::env(PNR_HOOKS)] pnr_loops.tcl]
source [file join [file dirname [info script]] .. common wire_loops.tcl]
foreach loop [route_wiring_loops] {
    lassign $loop name layer x y
    set removed [remove_loop_via $name V[string range $layer 1 end] $x $y]
    puts "eco: loop of $name on $layer at ($x, $y): $removed via removed"
}

# Time the repaired layout
route_extract_for_timing $rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "eco: [route_wiring_faults] wiring faults"

save_stage eco
