# rse_top placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the grid

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $partition_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $build_dir pdn.odb]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set_estimate_model $estimate_model

# Buffer the ports
# The scan controls are under case analysis in this mode, which buffer_ports
# passes over, so they get their buffers by hand.

buffer_ports
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_input -net_name ${port}_buffered
}

# Place the top's own cells

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement -random_seed $place_seed

# Repair again the slews that legalization stretched
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report the placed design

set reports [file join $build_dir reports]
file mkdir $reports
estimate_parasitics -placement
report_design_area
puts [format "place: WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > [file join $reports place_endpoints.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]
check_routability -report_file [file join $reports place_congestion.rpt]

# Save the placement

write_db [file join $build_dir place.odb]
write_def [file join $build_dir place.def]
