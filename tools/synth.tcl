# Synthesis of one level

# Take the settings from the flow
set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set sdc      $::env(SYNTH_SDC)
set lib_dir  $::env(SYNTH_LIB_DIR)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
set libraries {}
foreach vt $::env(SYNTH_VT) {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries [file join $lib_dir asap7sc7p5t_[format $group $vt]]
    }
}
foreach macro $::env(SYNTH_MACRO_LIBS) {
    lappend libraries $macro
}
read_liberty {*}$libraries

# Bar cells that scan insertion cannot map
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# Q-output, set/reset and latch cells are barred. Scan and gate cells are left
# to scan insertion and the RTL. The small xp cells are barred for pin access.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Read the RTL
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -language 1800-2017 -ignore_assertions {*}$::env(SYNTH_RTL)

# Keep every register as written
# The rtl check pairs registers by name with the RTL, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep the units that the floorplan places
# Their cells then carry the unit's path in the flat netlist, so that the
# placement can fence each unit by name.
if {[llength $::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -in_place $::env(SYNTH_KEEP_MODULES)
}

link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Keep the kit cells of the RTL
# An always-enabled clock gate is removed unless it is under dont_touch.
set kit_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
puts "synth: [llength $kit_cells] kit cells instantiated in the RTL"
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}

synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $reports stages]

# Write the netlist and reports
report_results > [file join $reports results.txt]
report_cell_usage > [file join $reports cell_usage.txt]
report_estimate -path_count 4 > [file join $reports estimate.txt]
report_checks -path_count 20 > [file join $reports checks.txt]
write_netlist -flat -paths $netlist
