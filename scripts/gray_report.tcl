# Gray-bus report across both levels

# Read the settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting REPORT_CORNER ss]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set port_netlist [setting PORT_NETLIST build/rse_port/final.v]
set port_spef [setting PORT_SPEF build/rse_port/final.spef]
set top_netlist [setting TOP_NETLIST build/rse_top/final.v]
set top_spef [setting TOP_SPEF build/rse_top/final.spef]
set report_dir [setting REPORT_DIR build/reports]
set sdc [file join [setting CONSTRAINTS_DIR constraints] rse_top.func.sdc]

# Limits in ps, and the bus count of a port
# REPORT_LIMITS (name=value ...) can tighten one, which is how the report
# is seen to fail. A port has six buses: the write pointers of the four
# receive lanes and both pointers of the transmit buffer.
set limits {
    bit_delay 500
    bus_spread 100
    buses_per_port 6
}
foreach pair [setting REPORT_LIMITS ""] {
    lassign [split $pair =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
        puts "FAIL setup: REPORT_LIMITS entry $pair names no limit of this report"
        exit 1
    }
    dict set limits $name $value
}

if {$corner ni {ss ff}} {
    puts "FAIL setup: REPORT_CORNER must be ss or ff"
    exit 1
}
foreach path [list $port_netlist $port_spef $top_netlist $top_spef $sdc] {
    if {![file readable $path]} {
        puts "FAIL setup: cannot read $path"
        exit 1
    }
}
file mkdir $report_dir
set stem [file join $report_dir gray_bus_$corner]
set summary [open $stem.rpt w]
set csv [open $stem.csv w]
puts $csv "corner,port,bus,bit,launch_register,launch_clock,first_stage,capture_clock,delay_ps,limit_ps,status"

set failures 0
proc item {passed name text} {
    set word [expr {$passed ? "PASS" : "FAIL"}]
    puts "$word $name: $text"
    puts $::summary "$word $name: $text"
    if {!$passed} {
        incr ::failures
    }
}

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
puts "gray: reading $port_netlist and $top_netlist"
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
puts "gray: reading parasitics"
read_spef $top_spef
for {set port 0} {$port < 4} {incr port} {
    read_spef -path u_port$port $port_spef
}

# Read the functional constraints
# The port delays are read against the ideal clock, which keeps the slow
# per-register mean-arrival search out of this run. No figure here passes
# through a port.
set ::clock_tree_built 0
puts "gray: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# Find the active edge of a register clock pin
proc active_edge {clock_pin} {
    set edge ""
    set iterator [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    while {[$iterator has_next]} {
        set timing_edge [$iterator next]
        if {[$timing_edge role] eq "Reg Clk to Q"} {
            set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
        }
    }
    $iterator finish
    if {$edge ni {rise fall}} {
        error "no clock-to-output arc at [get_full_name $clock_pin]"
    }
    return $edge
}

# Find the buses
# A bus is a multi-bit synchronizer whose first stage is fed by registers.
# Synchronizers fed straight from a port (tx_credit) are not buses.
set buses {}
foreach cell [get_cells -quiet u_port*/*_sync.stage1*] {
    set name [get_full_name $cell]
    if {![regexp {^(u_port[0-3])/(.*_sync)\.stage1\[([0-9]+)\]} $name -> port bus bit]} {
        continue
    }
    dict set buses $port $bus $bit $cell
}

# Measure each bit
# The delay of a bit is the late data arrival at the first stage's D pin
# less the late clock arrival at the launching register's clock pin, over
# rising and falling data. It is clock-to-output plus wire, with the
# constraints' 5% late derate and no clock latency. The arrival is taken
# from the path itself, since the path end shifts it to the capture edge.
set rows {}
set spreads {}
for {set port 0} {$port < 4} {incr port} {
    set found 0
    if {![dict exists $buses u_port$port]} {
        error "no synchronizer first stage found in u_port$port"
    }
    dict for {bus bits} [dict get $buses u_port$port] {
        if {[dict size $bits] < 2} {
            continue
        }
        set delays {}
        set fed_by_register 1
        foreach bit [lsort -integer [dict keys $bits]] {
            set cell [dict get $bits $bit]
            set data_pin [get_pins [get_full_name $cell]/D]
            set capture_pin [get_pins -of_objects $cell -filter "is_clock"]
            set worst ""
            foreach path_end [sta::find_timing_paths -to $data_pin -path_delay max -group_path_count 4 -endpoint_path_count 4] {
                set start [$path_end startpoint]
                if {[$start is_top_level_port]} {
                    set fed_by_register 0
                    break
                }
                set launch [$start instance]
                set launch_pin [get_pins -of_objects $launch -filter "is_clock"]
                set edge [active_edge $launch_pin]
                set delay [expr {([[$path_end path] arrival] * 1e12) - [get_property $launch_pin arrival_max_$edge]}]
                if {$worst eq "" || $delay > [lindex $worst 0]} {
                    set worst [list $delay [get_full_name $launch] [get_name [$path_end source_clk]] [get_name [$path_end target_clk]]]
                }
            }
            if {!$fed_by_register} {
                break
            }
            if {$worst eq ""} {
                error "no timed path reaches [get_full_name $data_pin]"
            }
            lassign $worst delay launch launch_clock capture_clock
            regsub {^u_port[0-3]/} $launch {} launch
            lappend delays $delay
            set status [expr {$delay <= [dict get $limits bit_delay] ? "PASS" : "FAIL"}]
            lappend rows [list u_port$port $bus $bit $launch $launch_clock [get_full_name $cell] $capture_clock $delay $status]
        }
        if {!$fed_by_register} {
            continue
        }
        incr found
        set slowest [tcl::mathfunc::max {*}$delays]
        set fastest [tcl::mathfunc::min {*}$delays]
        dict set spreads u_port$port $bus [list [llength $delays] $fastest $slowest [expr {$slowest - $fastest}] $launch_clock $capture_clock]
    }
    set bus_count($port) $found
}

# Write the bits
foreach row $rows {
    lassign $row port bus bit launch launch_clock first_stage capture_clock delay status
    puts $csv [join [list $corner $port $bus $bit $launch $launch_clock $first_stage $capture_clock [format %.1f $delay] [dict get $limits bit_delay] $status] ,]
}

# Summarize each bus
puts $summary "Gray-bus report, corner $corner, mode func"
puts $summary "Netlists $top_netlist, $port_netlist"
puts $summary "Parasitics $top_spef, $port_spef"
puts $summary "Delay of a bit: late data arrival at the first synchronizer stage's D pin less the late clock"
puts $summary "arrival at the launching register's clock pin (clock-to-output plus wire, no clock latency)."
puts $summary "Spread of a bus: its largest bit delay less its smallest."
puts $summary ""
puts $summary [format "%-8s %-50s %4s %9s %9s %9s  %s" port bus bits "min (ps)" "max (ps)" "spread" clocks]
dict for {port entries} $spreads {
    dict for {bus entry} $entries {
        lassign $entry bits fastest slowest spread launch_clock capture_clock
        puts $summary [format "%-8s %-50s %4d %9.1f %9.1f %9.1f  %s to %s" $port $bus $bits $fastest $slowest $spread $launch_clock $capture_clock]
    }
}
puts $summary ""

# Check the limits
set bit_count [llength $rows]
set slow_bits 0
set worst_bit ""
foreach row $rows {
    lassign $row port bus bit launch launch_clock first_stage capture_clock delay status
    if {$status eq "FAIL"} {
        incr slow_bits
    }
    if {$worst_bit eq "" || $delay > [lindex $worst_bit 0]} {
        set worst_bit [list $delay "$port $bus bit $bit"]
    }
}
set wide_buses 0
set widest ""
dict for {port entries} $spreads {
    dict for {bus entry} $entries {
        set spread [lindex $entry 3]
        if {$spread > [dict get $limits bus_spread]} {
            incr wide_buses
        }
        if {$widest eq "" || $spread > [lindex $widest 0]} {
            set widest [list $spread "$port $bus"]
        }
    }
}
for {set port 0} {$port < 4} {incr port} {
    item [expr {$bus_count($port) == [dict get $limits buses_per_port]}] "gray buses u_port$port" \
        "$bus_count($port) buses found (expected [dict get $limits buses_per_port]: four lane write pointers and both transmit buffer pointers, since a lane buffer has no full check and sends no read pointer back)"
}
item [expr {$slow_bits == 0 && $bit_count > 0}] "gray bit delay $corner" \
    [format "%d of %d bits over %.0f ps, worst %.1f ps (%s)" $slow_bits $bit_count [dict get $limits bit_delay] [lindex $worst_bit 0] [lindex $worst_bit 1]]
item [expr {$wide_buses == 0}] "gray bus spread $corner" \
    [format "%d buses over %.0f ps, widest %.1f ps (%s)" $wide_buses [dict get $limits bus_spread] [lindex $widest 0] [lindex $widest 1]]

} message]} {
    puts "FAIL gray report: $message"
    puts $summary "FAIL gray report: $message"
    close $summary
    close $csv
    exit 1
}

close $summary
close $csv
puts "gray: wrote $stem.csv and $stem.rpt"
if {$failures} {
    puts "GRAY REPORT FAIL ($corner)"
    exit 1
}
puts "GRAY REPORT PASS ($corner)"
