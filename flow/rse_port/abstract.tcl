# rse_port timing view and abstract of the routed partition

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db [file join $build final.odb]
set ::clock_tree_built 1
read_sdc [file join $build abstract $design.view.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef [file join $build final.spef]

# Write the views
# One corner is loaded, so each view has its own clock-to-output times.
write_timing_model -library_name ${design}_$corner [file join $build abstract ${design}_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $build abstract $design.lef]
}
puts "abstract: $corner view written"
