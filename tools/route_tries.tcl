# Router tries on the top's routed database (record 021)
#
# Each try starts from a stage of build/rse_top in a session of its own and
# writes only to TRY_DIR, so the flow's files stay as they are. None of them
# is part of the flow; the record gives the counts that they reached.
#
#   TRY=spread      detailed route from the global route stage, with wires
#                   allowed off the tracks (-spread_off_track)
#   TRY=finish      finish_route on the routed stage: mends the markers left
#   TRY=timelimit   a further detailed_route on the routed stage with a wall
#                   time limit, under which it keeps starting anew while that
#                   gains
#
# Run from the project root:
#   env TRY=finish TRY_DIR=/tmp/try PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#       BUILD_DIR=build/rse_top CONSTRAINTS_DIR=constraints PNR_HOOKS=tools/pnr_hooks.tcl \
#       laypnr -threads 4 -no_splash -exit -log /tmp/try/try.log tools/route_tries.tcl

source flow/rse_top/settings.tcl

set try $::env(TRY)
set try_dir $::env(TRY_DIR)
file mkdir $try_dir

switch -- $try {
    spread {
        read_repair_stage grt
        set_routing_layers -signal $routing_layers -clock $clock_layers
        read_guides [file join $build_dir grt.guide]
        detailed_route -output_drc [file join $try_dir route_drc.rpt] -or_seed 0 -verbose 1 \
            -droute_end_iter $route_iterations -spread_off_track
    }
    finish {
        read_repair_stage route
        set_routing_layers -signal $routing_layers -clock $clock_layers
        detailed_route -check_only -output_drc [file join $try_dir before.rpt]
        puts "try: finish_route returned [finish_route -verbose]"
        detailed_route -check_only -output_drc [file join $try_dir route_drc.rpt]
    }
    timelimit {
        read_repair_stage route
        set_routing_layers -signal $routing_layers -clock $clock_layers
        detailed_route -output_drc [file join $try_dir route_drc.rpt] -or_seed 0 -verbose 1 \
            -droute_end_iter $route_iterations -droute_time_limit 2400
    }
    default {
        error "route_tries: TRY must be spread, finish or timelimit, not $try"
    }
}
puts "try: $try left [check_wiring] wiring faults"
