# rse_top power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the floorplan

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $partition_lef
read_db [file join $build_dir scan.odb]

# Connect the supplies

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# The M7 straps also cross the partitions and the SRAM field, and become the
# top's supply pins.

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the SRAM supply pins
# M5 straps over each SRAM cross all of its M4 supply pins, and meet the
# core's M6 straps above.

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the partition supply pins
# The partitions carry their supplies on M6, and the core's M7 straps cross
# them.

define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Keep the supply pins on M7 alone
# pdngen also makes pins of the rails and M6 straps that reach the die edge.

set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set kept 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                incr kept
            } else {
                odb::dbBox_destroy $box
            }
        }
    }
    if {$kept == 0} {
        error "pdn: $net_name has no pin on $supply_pin_layer"
    }
    puts "pdn: $net_name has $kept pin shapes on $supply_pin_layer"
}

# Save the grid

write_db [file join $build_dir pdn.odb]
write_def [file join $build_dir pdn.def]
