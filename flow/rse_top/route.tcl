# rse_top detailed routing

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage grt
set_routing_layers -signal $routing_layers -clock $clock_layers
read_guides [file join $build_dir grt.guide]

# Detailed route
# The kit's technology LEF has no antenna rules, so the router's antenna cure
# has nothing to do here. The violations left are written for the run record.
# The iterations are bounded: about 150 shorts on M6 stayed from the tenth
# iteration to the twentieth, and what is left is written for the record.
detailed_route -output_drc [file join $build_dir route_drc.rpt] -or_seed 0 -verbose 1 -droute_end_iter $route_iterations

# Check the wires
puts "route: [route_wiring_faults] wiring faults"

save_stage route
