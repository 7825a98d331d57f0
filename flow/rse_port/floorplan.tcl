# rse_port floorplan

source [file join [file dirname [info script]] settings.tcl]

read_libraries ss
read_verilog [file join $build synth.v]
link_design $design
read_sdc [file join $constraints $design.func.sdc]

# Size the core from the netlist
# Scan flops, repair, the clock trees and hold repair added 28% to the
# synthesized area on the first routed partition, so the core is sized for
# 29% of growth and ends just under 66%.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area * $growth / $target_utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells, %.0f um2, die %.2f x %.2f um" [llength [$block getInsts]] $cell_area $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place a row of pins along one edge
proc place_row {names x_start pitch y layer} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

proc bus_bits {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc port_width {pattern} {
    llength [get_ports $pattern]
}

# South edge receive lanes
# Each lane takes one eighth of the edge from the west, with its clock in
# the middle of its 80 data pins, so its capture flops and elastic buffer sit
# in a region right above.
set lane_span [expr {$die_width / 8.0}]
set lane_width [port_width rx_data_0*]
set half [expr {$lane_width / 2}]
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [concat [bus_bits rx_data_$lane $half] rx_clk_$lane [bus_bits rx_data_$lane $half $half]]
    set center [expr {($lane + 0.5) * $lane_span}]
    set x_start [expr {$center - ([llength $pins] - 1) * $south_pin_pitch / 2.0}]
    place_row $pins $x_start $south_pin_pitch 0 $pin_layer_vertical
}

# South edge link control
# rx_rst_n and rx_credit sit just east of the receive lanes, tx_rst_n and
# tx_credit just west of the transmit lanes.
set middle [expr {$die_width / 2.0}]
set link_pins [concat rx_rst_n [bus_bits rx_credit 2] tx_rst_n [bus_bits tx_credit 2]]
place_row $link_pins [expr {$middle - 3 * $south_pin_pitch * 2}] [expr {$south_pin_pitch * 2}] 0 $pin_layer_vertical

# South edge transmit lanes
# The transmit lanes fill the east half, and tx_clk sits between lanes 1 and
# 2, in the middle of all 320 data pins.
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [bus_bits tx_data_$lane [port_width tx_data_$lane*]]
    set center [expr {$middle + ($lane + 0.5) * $lane_span}]
    set x_start [expr {$center - ([llength $pins] - 1) * $south_pin_pitch / 2.0}]
    place_row $pins $x_start $south_pin_pitch 0 $pin_layer_vertical
}
place_pin -pin_name tx_clk -layer $pin_layer_vertical -location [list [expr {$middle + 2 * $lane_span}] 0] -force_to_die_boundary

# North edge
# core_clk enters at the middle. Configuration and staging run west of it,
# toward the staging sets, and drain and scan run east of it.
set west_pins [concat \
    cfg_valid cfg_write [bus_bits cfg_addr [port_width cfg_addr*]] \
    [bus_bits cfg_wdata [port_width cfg_wdata*]] cfg_ready cfg_rvalid [bus_bits cfg_rdata [port_width cfg_rdata*]] \
    stage_req stage_valid stage_first [bus_bits stage_data [port_width stage_data*]]]
set east_pins [concat \
    core_rst_n drain_credit drain_valid drain_end drain_error [bus_bits drain_data [port_width drain_data*]] \
    scan_clk scan_mode scan_en [bus_bits scan_in $scan_chains] [bus_bits scan_out $scan_chains]]
set x_start [expr {$middle - $north_pin_pitch * [llength $west_pins]}]
place_row $west_pins $x_start $north_pin_pitch $die_height $pin_layer_vertical
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
place_row $east_pins [expr {$middle + $north_pin_pitch}] $north_pin_pitch $die_height $pin_layer_vertical

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 20]"
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage floorplan
