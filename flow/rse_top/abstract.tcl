# rse_top timing view and abstract for the chip

source [file join [file dirname [info script]] settings.tcl]

# Read one corner's views
# The kit's cells of that corner, the SRAM's single typical view and the
# partition's own view of the corner.
set corner $::env(ABSTRACT_CORNER)
set tag [string toupper $corner]
read_views
foreach vt {RVT LVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty [file join $lib_dir asap7sc7p5t_$group]
    }
}
read_liberty $sram_lib
read_liberty [file join $partition_views rse_port_$corner.lib]

read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $build_dir views rse_top.view.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
read_spef [file join $build_dir final.spef]

# Write the views
# One corner is loaded, so each view has its own clock-to-output times.
write_timing_model -library_name rse_top_$corner [file join $build_dir views rse_top_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir views rse_top.lef]
}
puts "abstract: $corner view written"
