# rse_port final layout: fillers, checks, netlist, parasitics and GDS

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage shift
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fillers and decaps in every gap of the rows, on the supply nets
filler_placement $filler_cells
global_connect
check_placement

# Router checks on the finished layout
route_check [file join $build final_drc.rpt]
puts "final: [route_wiring_faults] wiring faults"

# Database and DEF first: extraction drops the router's patches
save_stage final
write_verilog [file join $build final.v]

# Parasitics and timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $build final.spef]
read_spef [file join $build final.spef]
report_worst_slack -max
report_worst_slack -min
report_tns

# GDS of the partition with the kit's cell layouts
route_write_gds $platform/KLayout/asap7.lyt $gds_files [file join $build final.gds]
puts "final: GDS written"
