# rse_port placed abstract

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db [file join $build place.odb]
read_sdc [file join $build abstract $design.func.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
# The tree is not built yet, so the clock arcs carry ideal clocks.
write_timing_model -library_name ${design}_$corner [file join $build abstract ${design}_$corner.lib]
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $build abstract $design.lef]
}
puts "abstract: $corner view written"
