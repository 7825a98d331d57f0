# rse_top floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the design

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $partition_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design rse_top
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# Size the die from the partition row

set partition_master_db [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition_master_db getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master_db getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
    set site_db [$lib findSite $site]
    if {$site_db ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]
proc site_ceil {x} {
    return [expr {$::site_width * ceil($x / $::site_width - 1e-6) + 0.0}]
}
proc row_ceil {y} {
    return [expr {$::row_height * ceil($y / $::row_height - 1e-6) + 0.0}]
}

# Derive the macro grids
# A partition's M5 pins and an SRAM's M4 pins sit on the routing tracks only
# where the macro's origin is a whole number of track pitches from the die
# origin, so macros step on the least common multiple of pitch and site.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
proc grid_step {site_dbu layer_name} {
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    return [expr {$site_dbu * $pitch / [gcd $site_dbu $pitch] / double($::dbu)}]
}
proc grid_ceil {value step} {
    return [expr {$step * ceil($value / $step - 1e-6) + 0.0}]
}
set partition_step [grid_step [$site_db getWidth] M5]
set sram_step [grid_step [$site_db getHeight] M4]
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set die_height [row_ceil [expr {($row_width + $partition_east_margin) / $die_aspect}]]
set die_width [site_ceil [expr {$die_height * $die_aspect}]]

# Make the die and the rows

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [file join $platform_dir openRoad make_tracks.tcl]

# Derive the notch
# The notch is the north-east corner held by the link management
# microcontroller. Its west and south edges are snapped to the site and row
# grid.

set notch_x0 [expr {$site_width * round($die_width * (1.0 - $notch_width_share) / $site_width)}]
set notch_y0 [expr {$row_height * round($die_height * (1.0 - $notch_height_share) / $row_height)}]
set notch [list $notch_x0 $notch_y0 $die_width $die_height]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, notch [format %.3f [expr {$die_width - $notch_x0}]] x [format %.3f [expr {$die_height - $notch_y0}]] um at ([format %.3f $notch_x0], [format %.3f $notch_y0])"

# Find the macros by master

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        lappend partitions $inst
    } elseif {$master eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4 || [llength $srams] != 48} {
    error "floorplan: found [llength $partitions] partitions and [llength $srams] SRAMs, expected 4 and 48"
}

# Place the partitions in a row along the south edge

# Raise the row by whole rows where the SRAM grid's rounding of the field above
# would pass the channel limit, since the field's grid step is eight rows
set partition_y $partition_south_margin
set field_rise [expr {[grid_ceil [expr {$partition_y + $partition_height + $field_partition_gap}] $sram_step] \
    - $partition_y - $partition_height - $channel_limit}]
if {$field_rise > 1e-6} {
    set partition_y [expr {$partition_y + $row_height * ceil($field_rise / $row_height - 1e-6)}]
}
set partition_top [expr {$partition_y + $partition_height}]
foreach inst $partitions {
    set name [$inst getName]
    if {![regexp {^u_port([0-3])$} $name -> port]} {
        error "floorplan: partition instance $name does not name its port"
    }
    set x [grid_ceil [expr {$port * ($partition_width + $partition_channel)}] $partition_step]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set partition_x($port) $x
}
if {$partition_x(3) + $partition_width > $die_width || $partition_x(3) < $notch_x0} {
    error "floorplan: u_port3 does not fit under the notch"
}
puts "floorplan: partitions [format %.2f $partition_width] x [format %.2f $partition_height] um at y [format %.2f $partition_y], u_port3 at x [format %.2f $partition_x(3)]"

# Place the SRAM field west of the notch
# Each column of a group row starts on the site grid. Even columns are
# flipped so that the pins of a pair face their shared pin channel.

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set column_x {}
set cursor 0.0
for {set column 0} {$column < 6} {incr column} {
    if {$column % 2 == 0} {
        set x [site_ceil $cursor]
    } else {
        set x [site_ceil [expr {$cursor + $sram_pin_channel}]]
    }
    lappend column_x $x
    set cursor [expr {$x + $sram_width}]
    if {$column % 2 == 1} {
        set cursor [expr {$cursor + $sram_pair_gap}]
    }
}
set group_width [expr {[lindex $column_x 5] + $sram_width}]
set field_x1 [expr {$notch_x0 - $field_notch_gap}]
for {set port 3} {$port >= 0} {incr port -1} {
    set group_x($port) [expr {$site_width * floor(($field_x1 - (4 - $port) * $group_width - (3 - $port) * $sram_group_gap) / $site_width)}]
}
set group_gap [expr {$group_x(1) - $group_x(0) - $group_width}]
if {$group_x(0) < 0} {
    error "floorplan: the SRAM field does not fit west of the notch"
}
set field_y0 [grid_ceil [expr {$partition_top + $field_partition_gap}] $sram_step]
set row_y [list $field_y0 [grid_ceil [expr {$field_y0 + $sram_height + $sram_row_gap}] $sram_step]]
set field_y1 [expr {[lindex $row_y 1] + $sram_height}]
if {$field_y1 > $die_height - $min_strip_height} {
    error "floorplan: the SRAM field leaves no strip for the interface registers"
}
puts "floorplan: SRAM field [format %.2f [expr {$field_x1 - $group_x(0)}]] x [format %.2f [expr {$field_y1 - $field_y0}]] um from x [format %.2f $group_x(0)], groups [format %.2f $group_width] um wide and [format %.2f $group_gap] um apart, strip [format %.2f [expr {$die_height - $field_y1}]] um"

foreach inst $srams {
    set name [$inst getName]
    if {![regexp {^u_buf([0-3])\.u_((stage|drain)_set[01]_sram[0-3])\.} $name -> port slot]} {
        error "floorplan: SRAM instance $name does not name its port and slot"
    }
    set row -1
    for {set r 0} {$r < 2} {incr r} {
        set column [lsearch -exact [lindex $group_slots $r] $slot]
        if {$column >= 0} {
            set row $r
            break
        }
    }
    if {$row < 0} {
        error "floorplan: no slot for SRAM $name"
    }
    set x [expr {$group_x($port) + [lindex $column_x $column]}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Keep the notch free
# A hard placement blockage and a routing obstruction on every layer the top
# routes keep the microcontroller's corner empty.

create_blockage -region $notch
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {dbu $value}]
}

# Trim rows out of the notch
# The row just under the notch goes too, because its upper rail would run
# along the notch obstruction and be cut off from the grid.

proc trim_rows {box} {
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    foreach row [$::block getRows] {
        set bounds [$row getBBox]
        set row_x0 [$bounds xMin]
        set row_x1 [$bounds xMax]
        set row_y0 [$bounds yMin]
        set row_y1 [$bounds yMax]
        if {$row_y1 <= $y0 || $row_y0 >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        odb::dbRow_destroy $row
        if {$row_x0 < $x0} {
            odb::dbRow_create $::block ${name}_west $site $row_x0 $row_y0 $orient HORIZONTAL [expr {($x0 - $row_x0) / $step}] $step
        }
        if {$row_x1 > $x1} {
            set start [expr {$x1 + ($step - ($x1 - $row_x0) % $step) % $step}]
            odb::dbRow_create $::block ${name}_east $site $start $row_y0 $orient HORIZONTAL [expr {($row_x1 - $start) / $step}] $step
        }
    }
}
trim_rows [list $notch_x0 [expr {$notch_y0 - $row_height}] $die_width $die_height]

# Trim rows out of the channels between partitions
# The partitions close M1 to M6, so a cell in a channel reaches its fan-in
# and fan-out only along the channel. Global placement filled the channels
# with repair buffers and SRAM-side registers, and global routing overflowed
# there. The channels are left to wires.

for {set port 0} {$port < 3} {incr port} {
    trim_rows [list [expr {$partition_x($port) + $partition_width}] $partition_y \
        $partition_x([expr {$port + 1}]) $partition_top]
}

# Keep global placement out of the SRAM field
# The soft blockage leaves the pin channels to legalization and repair, whose
# buffers the SRAM inputs need for hold. A hard one would also shut out the
# taps of the channel rows.

if {$field_blockage eq "soft"} {
    create_blockage -region [list $group_x(0) $field_y0 $field_x1 $field_y1] -soft
} elseif {$field_blockage ne "none"} {
    error "floorplan: FIELD_BLOCKAGE must be soft or none, not $field_blockage"
}

# Place the port 3 pipeline under the notch

set pipeline_box [list \
    [expr {$notch_x0 + $pipeline_margin}] [expr {$partition_top + $pipeline_margin}] \
    [expr {$die_width - $pipeline_margin}] [expr {$notch_y0 - $pipeline_margin}]]
set region [odb::dbRegion_create $block port3_pipeline]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $pipeline_box {dbu $value}]
set group [odb::dbGroup_create $region port3_pipeline]
set pipeline_count 0
foreach inst [$block getInsts] {
    if {[regexp $pipeline_pattern [$inst getName]]} {
        $group addInst $inst
        incr pipeline_count
    }
}
if {$pipeline_count == 0} {
    error "floorplan: no port 3 pipeline cells match $pipeline_pattern"
}
puts "floorplan: $pipeline_count port 3 pipeline cells in the region under the notch"

# Insert taps

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

# Place the pins
# Each port's fill and drain pins sit above its own SRAM group, and its link
# pins beside its partition. The scan pins of a partition's chains sit with
# its link pins, the nearest edge to the partition. The clock, reset and scan
# control pins and the top's own chains take the middle of the north edge
# west of the notch, with core_clk at its centre.

set north_mid [expr {$notch_x0 / 2.0}]
for {set port 0} {$port < 4} {incr port} {
    set group_x0 $group_x($port)
    set group_x1 [expr {$group_x0 + $group_width}]
    set channel_pins [get_ports [list p${port}_fill_* p${port}_drain_*]]
    set_io_pin_constraint -pin_names $channel_pins -region top:[format %.3f $group_x0]-[format %.3f $group_x1]
    set link_x0 $partition_x($port)
    set link_x1 [expr {$link_x0 + $partition_width}]
    set scan_bits {}
    for {set chain [expr {8 * $port}]} {$chain < 8 * $port + 8} {incr chain} {
        lappend scan_bits "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set link_pins [get_ports [concat p${port}_rx_* p${port}_tx_* $scan_bits]]
    set_io_pin_constraint -pin_names $link_pins -region bottom:[format %.3f $link_x0]-[format %.3f $link_x1]
}
set control_pins [get_ports {core_rst_n scan_clk scan_mode scan_en scan_in[32] scan_in[33] scan_out[32] scan_out[33]}]
set_io_pin_constraint -pin_names $control_pins \
    -region top:[format %.3f [expr {$north_mid - $control_pin_span / 2}]]-[format %.3f [expr {$north_mid + $control_pin_span / 2}]]

place_pin -pin_name core_clk -layer M5 -location [list $north_mid [expr {$die_height - 0.1}]] -force_to_die_boundary

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
    -min_distance $pin_min_distance -min_distance_in_tracks \
    -exclude top:[format %.3f $notch_x0]-[format %.3f $die_width] -exclude right:[format %.3f $notch_y0]-[format %.3f $die_height]

# Save the floorplan

write_db [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]
report_design_area
