# Flat timing across both levels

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
set path_count [setting REPORT_PATHS 10]

# Limits in ps
# REPORT_LIMITS (name=value ...) can tighten one, which is how the report
# is seen to fail.
set limits {
    setup_slack 0
    hold_slack 0
}
foreach pair [setting REPORT_LIMITS ""] {
    lassign [split $pair =] name value
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
        puts "FAIL setup: REPORT_LIMITS entry $pair names no limit of this report"
        exit 1
    }
    dict set limits $name $value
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
set stem [file join $report_dir flat_${mode}_$corner]
set summary [open $stem.rpt w]
puts $summary "Flat timing, mode $mode, corner $corner"
puts $summary "Netlists $top_netlist, $port_netlist"
puts $summary "Parasitics $top_spef, $port_spef (partitions by instance path)"
puts $summary "Constraints $sdc"

# Read one figure from a report command
proc figure {command} {
    set text ""
    with_output_to_variable text $command
    if {![regexp {(-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "cannot read a figure from '$command': [string trim $text]"
    }
    return $value
}

set failures 0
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
puts "timing: reading $port_netlist and $top_netlist"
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
puts "timing: reading parasitics"
read_spef $top_spef
for {set port 0} {$port < 4} {incr port} {
    read_spef -path u_port$port $port_spef
}
set annotation ""
with_output_to_variable annotation {report_parasitic_annotation}
puts $summary [string trim $annotation]

# Read the constraints behind the built trees
# The port budgets then count from the mean clock arrival at the registers.
# Finding that arrival register by register takes this binary several
# minutes in mode func.
set ::clock_tree_built 1
puts "timing: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Repeat the partitions' crossing exceptions
# The top's constraints see each partition through its timing view. In a flat
# run the paths between core_clk and a port's link clocks lie open, so the
# partition's own bound (500 ps from launch, no hold check) is given again
# under the top's clock names.
if {$mode eq "func"} {
    for {set port 0} {$port < 4} {incr port} {
        foreach link [get_clocks [list p${port}_rx_clk_* p${port}_tx_clk]] {
            set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $link
            set_false_path -hold -from [get_clocks core_clk] -to $link
            set_max_delay 500 -ignore_clock_latency -from $link -to [get_clocks core_clk]
            set_false_path -hold -from $link -to [get_clocks core_clk]
        }
    }
}

# Report setup and hold
puts "timing: updating timing"
set setup_wns [figure {report_worst_slack -max -digits 2}]
set setup_tns [figure {report_tns -max -digits 2}]
set hold_wns [figure {report_worst_slack -min -digits 2}]
set hold_tns [figure {report_tns -min -digits 2}]

report_checks -path_delay max -group_path_count $path_count -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $stem.hold.rpt

set rows [list \
    [list setup $setup_wns $setup_tns [dict get $limits setup_slack]] \
    [list hold $hold_wns $hold_tns [dict get $limits hold_slack]]]
puts $summary ""
puts $summary [format "%-6s %12s %14s %10s" check "WNS (ps)" "TNS (ps)" "limit"]
foreach row $rows {
    lassign $row check wns tns limit
    set passed [expr {$wns >= $limit}]
    set text [format "WNS %.2f ps, TNS %.2f ps (limit: WNS %.0f ps or more)" $wns $tns $limit]
    puts "[expr {$passed ? "PASS" : "FAIL"}] $check $mode $corner: $text"
    puts $summary [format "%-6s %12.2f %14.2f %10.0f %s" $check $wns $tns $limit [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        incr failures
    }
}
puts $summary ""
puts $summary "Worst paths: [file tail $stem.setup.rpt], [file tail $stem.hold.rpt]"

} message]} {
    puts "FAIL flat timing: $message"
    puts $summary "FAIL flat timing: $message"
    close $summary
    exit 1
}

close $summary
if {$failures} {
    puts "FLAT TIMING FAIL ($mode, $corner): negative slack"
    exit 1
}
puts "FLAT TIMING PASS ($mode, $corner)"
