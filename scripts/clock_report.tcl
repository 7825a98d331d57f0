# Clock tree report across both levels

# Read the settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting REPORT_MODE func]
set corner [setting REPORT_CORNER ss]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set port_netlist [setting PORT_NETLIST build/rse_port/final.v]
set port_spef [setting PORT_SPEF build/rse_port/final.spef]
set top_netlist [setting TOP_NETLIST build/rse_top/final.v]
set top_spef [setting TOP_SPEF build/rse_top/final.spef]
set report_dir [setting REPORT_DIR build/reports]
set sdc [file join [setting CONSTRAINTS_DIR constraints] rse_top.$mode.sdc]

# Limits in ps
# REPORT_LIMITS (name=value ...) can tighten one, which is how the report
# is seen to fail.
set limits {
    core_insertion 650
    core_partition_skew 60
    core_level_skew 120
    link_insertion 380
    link_skew 60
}
foreach pair [setting REPORT_LIMITS ""] {
    lassign [split $pair =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
        puts "FAIL setup: REPORT_LIMITS entry $pair names no limit of this report"
        exit 1
    }
    dict set limits $name $value
}

set failures 0
proc item {passed name text} {
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
    puts $::report "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
}

if {$mode ni {func shift} || $corner ni {ss ff}} {
    puts "FAIL setup: REPORT_MODE must be func or shift and REPORT_CORNER ss or ff"
    exit 1
}
foreach path [list $port_netlist $port_spef $top_netlist $top_spef $sdc] {
    if {![file readable $path]} {
        puts "FAIL setup: cannot read $path"
        exit 1
    }
}
file mkdir $report_dir
set report [open [file join $report_dir clock_${mode}_$corner.rpt] w]
puts $report "Clock report, mode $mode, corner $corner"
puts $report "Netlists $top_netlist, $port_netlist"
puts $report "Parasitics $top_spef, $port_spef"
puts $report "Insertion delay: clock arrival at a sink less that at the clock port (core_clk, scan_clk) or at the"
puts $report "first cell input inside the partition (link clocks), early for the smallest and late for the largest."
puts $report "Skew: the largest late insertion delay of a group less its smallest, with the 5% late derate on both."

if {[catch {

# Read the kit views of the corner
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty [file join $platform lib NLDM asap7sc7p5t_$group]
    }
}
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]

# Link both levels flat
puts "clock: reading $port_netlist and $top_netlist"
read_verilog $port_netlist
read_verilog $top_netlist
link_design rse_top
for {set port 0} {$port < 4} {incr port} {
    if {[llength [get_cells -quiet u_port$port/*]] == 0} {
        error "u_port$port has no cells, so the partition netlist did not link"
    }
}

# Check that every cell has a timing view
# Tap, filler and decap cells have none and carry no signal.
set masters {}
foreach cell [get_cells -hierarchical *] {
    dict incr masters [get_property $cell ref_name]
}
set untimed {}
dict for {master count} $masters {
    if {$master ne "rse_port" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
        lappend untimed "$master ($count)"
    }
}
if {[llength $untimed]} {
    error "no timing view for [join $untimed {, }]"
}

# Read the parasitics of both levels
puts "clock: reading parasitics"
read_spef $top_spef
for {set port 0} {$port < 4} {incr port} {
    read_spef -path u_port$port $port_spef
}

# Read the constraints
# The port delays are read against the ideal clock, which keeps the slow
# per-register mean-arrival search out of this run. Latency, skew and slew
# at the clock pins do not depend on port delays.
set ::clock_tree_built 0
puts "clock: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# Group the sinks of each clock
# A sink is a register clock pin or an SRAM clock pin. Integrated clock
# gates are tree cells, not sinks.
proc is_gate {instance} {
    set master [get_property $instance ref_name]
    if {![info exists ::gate_master($master)]} {
        set ::gate_master($master) 0
        foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set ::gate_master($master) 1
            }
        }
    }
    return $::gate_master($master)
}

proc level_of {pin} {
    if {[regexp {^(u_port[0-3])/} [get_full_name $pin] -> partition]} {
        return $partition
    }
    return top
}

set srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set sram_clock_pins [get_pins -quiet -of_objects $srams -filter "is_clock"]
set sram_names {}
foreach pin $sram_clock_pins {
    dict set sram_names [get_full_name $pin] 1
}

proc sinks_of {clock} {
    set found {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            if {![is_gate [$pin instance]]} {
                dict set found [get_full_name $pin] [list $pin $edge]
            }
        }
    }
    foreach pin $::sram_clock_pins {
        set name [get_full_name $pin]
        if {![dict exists $found $name] && [get_property $pin arrival_max_rise] ne "" && [clock_reaches $clock $pin]} {
            dict set found $name [list $pin rise]
        }
    }
    return $found
}

# Tell whether a clock reaches a pin
proc clock_reaches {clock pin} {
    set text ""
    with_output_to_variable text {report_arrival -digits 3 $pin}
    return [regexp "\\($clock \\^\\)" $text]
}

# Measure insertion delay against a reference
# Late arrivals give the largest insertion delay and the skew, early
# arrivals the smallest insertion delay. Every figure keeps the constraints'
# own derates, so the skew is that of the late arrivals at 5% derate.
proc measure {sinks reference_rise reference_fall reference_rise_early reference_fall_early} {
    set late_max -1e9
    set late_min 1e9
    set early_min 1e9
    set late_max_pin ""
    set late_min_pin ""
    dict for {name entry} $sinks {
        lassign $entry pin edge
        if {$edge eq "rise"} {
            set late [expr {[get_property $pin arrival_max_rise] - $reference_rise}]
            set early [expr {[get_property $pin arrival_min_rise] - $reference_rise_early}]
        } else {
            set late [expr {[get_property $pin arrival_max_fall] - $reference_fall}]
            set early [expr {[get_property $pin arrival_min_fall] - $reference_fall_early}]
        }
        if {$late > $late_max} {
            set late_max $late
            set late_max_pin $name
        }
        if {$late < $late_min} {
            set late_min $late
            set late_min_pin $name
        }
        set early_min [expr {min($early_min, $early)}]
    }
    set memories 0
    dict for {name entry} $sinks {
        if {[dict exists $::sram_names $name]} {
            incr memories
        }
    }
    return [dict create count [dict size $sinks] memories $memories max $late_max min $early_min \
        skew [expr {$late_max - $late_min}] max_pin $late_max_pin min_pin $late_min_pin]
}

proc figures {label figure} {
    set text [format "%s: %d sinks (%d SRAM), insertion %.1f to %.1f ps, skew %.1f ps" $label \
        [dict get $figure count] [dict get $figure memories] [dict get $figure min] [dict get $figure max] [dict get $figure skew]]
    puts "clock: $text"
    puts $::report $text
    puts $::report "    latest [dict get $figure max_pin]"
    puts $::report "    earliest late arrival [dict get $figure min_pin]"
}

proc split_by_level {sinks} {
    set groups {}
    dict for {name entry} $sinks {
        dict set groups [level_of [lindex $entry 0]] $name $entry
    }
    return $groups
}

proc pin_arrival {pin field} {
    set value [get_property $pin $field]
    if {$value eq ""} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

# Report core_clk from its top port
if {$mode eq "func"} {
    set root_clocks {core_clk}
} else {
    set root_clocks {scan_clk}
}
foreach clock $root_clocks {
    set root [get_ports $clock]
    set sinks [sinks_of $clock]
    if {![dict size $sinks]} {
        error "$clock reaches no register"
    }
    set rise [pin_arrival $root arrival_max_rise]
    set fall [pin_arrival $root arrival_max_fall]
    set rise_early [pin_arrival $root arrival_min_rise]
    set fall_early [pin_arrival $root arrival_min_fall]
    set all [measure $sinks $rise $fall $rise_early $fall_early]
    figures "$clock, both levels" $all
    set groups [split_by_level $sinks]
    foreach level [lsort [dict keys $groups]] {
        set figure [measure [dict get $groups $level] $rise $fall $rise_early $fall_early]
        figures "$clock, $level" $figure
        if {$clock eq "core_clk" && $level ne "top"} {
            item [expr {[dict get $figure skew] <= [dict get $limits core_partition_skew]}] "$clock skew $level" \
                [format "%.1f ps (limit %.0f ps)" [dict get $figure skew] [dict get $limits core_partition_skew]]
        }
    }
    if {$clock eq "core_clk"} {
        foreach level {top u_port0 u_port1 u_port2 u_port3} {
            if {![dict exists $groups $level]} {
                error "core_clk reaches no sink in $level"
            }
        }
        item [expr {[dict get $all max] <= [dict get $limits core_insertion]}] "$clock insertion" \
            [format "%.1f ps to every register and SRAM clock pin (limit %.0f ps)" [dict get $all max] [dict get $limits core_insertion]]
        item [expr {[dict get $all skew] <= [dict get $limits core_level_skew]}] "$clock skew across levels" \
            [format "%.1f ps (limit %.0f ps)" [dict get $all skew] [dict get $limits core_level_skew]]
    } else {
        set text "$clock has no insertion or skew limit, so its figures are for information"
        puts "NOTE $text"
        puts $report "NOTE $text"
    }
}

# Report the link clocks from the partition pins
# The reference is the first cell input inside the partition on the pin's
# net, so the wire from the boundary to that input counts at the top.
if {$mode eq "func"} {
    for {set port 0} {$port < 4} {incr port} {
        foreach pin_name {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk} {
            set clock p${port}_$pin_name
            set boundary [get_pins u_port$port/$pin_name]
            set inside {}
            set iterator [$boundary connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {[$other is_leaf] && [$other is_load] && [string match u_port$port/* [get_full_name $other]]} {
                    lappend inside $other
                }
            }
            $iterator finish
            if {![llength $inside]} {
                error "no cell input inside u_port$port on $pin_name"
            }
            set reference [lindex $inside 0]
            set sinks [sinks_of $clock]
            if {![dict size $sinks]} {
                error "$clock reaches no register"
            }
            set figure [measure $sinks \
                [pin_arrival $reference arrival_max_rise] [pin_arrival $reference arrival_max_fall] \
                [pin_arrival $reference arrival_min_rise] [pin_arrival $reference arrival_min_fall]]
            figures "$clock from u_port$port/$pin_name" $figure
            item [expr {[dict get $figure max] <= [dict get $limits link_insertion]}] "$clock insertion" \
                [format "%.1f ps from the partition pin (limit %.0f ps)" [dict get $figure max] [dict get $limits link_insertion]]
            item [expr {[dict get $figure skew] <= [dict get $limits link_skew]}] "$clock skew" \
                [format "%.1f ps (limit %.0f ps)" [dict get $figure skew] [dict get $limits link_skew]]
        }
    }
}

# Find every pin of every clock tree
# The walk starts at each clock's source port and follows the nets and
# every cell whose output is still in a clock network.
set tree_pins {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue $source
    }
}
while {[llength $queue]} {
    set next {}
    foreach driver $queue {
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_leaf] || ![$pin is_load]} {
                continue
            }
            set name [get_full_name $pin]
            if {[dict exists $tree_pins $name]} {
                continue
            }
            dict set tree_pins $name $pin
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                set output_name [get_full_name $output]
                if {[sta::is_clock $output] && ![dict exists $tree_pins $output_name]} {
                    dict set tree_pins $output_name $output
                    lappend next $output
                }
            }
        }
        $iterator finish
    }
    set queue $next
}
if {![dict size $tree_pins]} {
    error "no clock tree pin found"
}

# Measure the slew at every tree pin
set worst 0.0
set worst_pin ""
set slews {}
dict for {name pin} $tree_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict set slews $name $slew
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
}

# Find the clock-path slew limit of the constraints
# Both levels' files of the mode are read. A set_max_transition that is not
# for data paths alone binds the clock pins too.
set slew_limit ""
set sdc_files [list $sdc [file join [file dirname $sdc] rse_port.$mode.sdc]]
foreach sdc_file $sdc_files {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || [string match *-data_path* $line]} {
            continue
        }
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
            error "cannot read the limit in $sdc_file: $line"
        }
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}
set slew_limit [setting CLOCK_SLEW_LIMIT $slew_limit]

puts $report [format "Clock tree slew: %d pins, worst %.1f ps at %s" [dict size $tree_pins] $worst $worst_pin]
if {$slew_limit eq ""} {
    set text [format "%d clock tree pins, worst slew %.1f ps at %s. Neither level's constraints of mode %s set a clock-path slew limit, so no limit applies" \
        [dict size $tree_pins] $worst $worst_pin $mode]
    puts "NOTE clock slew: $text"
    puts $report "NOTE clock slew: $text"
} else {
    set over 0
    dict for {name slew} $slews {
        if {$slew > $slew_limit} {
            incr over
            puts $report [format "    over the limit: %s %.1f ps" $name $slew]
        }
    }
    item [expr {$over == 0}] "clock slew" \
        [format "%d of %d clock tree pins over %.1f ps, worst %.1f ps at %s" $over [dict size $tree_pins] $slew_limit $worst $worst_pin]
}

} message]} {
    puts "FAIL clock report: $message"
    puts $report "FAIL clock report: $message"
    close $report
    exit 1
}

close $report
if {$failures} {
    puts "CLOCK REPORT FAIL ($mode, $corner): $failures items over their limits"
    exit 1
}
puts "CLOCK REPORT PASS ($mode, $corner)"
