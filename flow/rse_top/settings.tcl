# rse_top flow settings

# Read a path or a value from the environment, with a default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Paths
# Paths stay relative to the project root, where make runs the flow.

set build_dir [setting BUILD_DIR build/rse_top]
source $::env(PNR_HOOKS)
set constraints_dir [setting CONSTRAINTS_DIR constraints]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
file mkdir $build_dir

set netlist [setting TOP_NETLIST [file join $build_dir synth.v]]
set partition_views [setting PARTITION_VIEWS build/rse_port/abstract]
set partition_lef [file join $partition_views rse_port.lef]
set partition_lib_ss [file join $partition_views rse_port_ss.lib]
set func_sdc [file join $constraints_dir rse_top.func.sdc]

set thread_count [setting FLOW_THREADS 4]

# Kit views

set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [list \
    [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
    [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef]]
set sram_master fakeram_256x128
set sram_lef [file join $platform_dir lef $sram_master.lef]
set sram_lib [file join $lib_dir $sram_master.lib]

# Read the slow corner, macros last
set slow_libs {}
foreach vt {RVT LVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs [file join $lib_dir asap7sc7p5t_[format $group $vt]]
    }
}
lappend slow_libs $sram_lib $partition_lib_ss

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* DHLx* DLLx*}

# Floorplan: outline
# The die is 1.8:1, as wide as the partition row and its east margin, in
# whole sites and rows. The notch takes the north-east 35% of the width and
# 45% of the height.

set die_aspect 1.8
set notch_width_share 0.35
set notch_height_share 0.45

# Floorplan: partition row
# The partition row sits at least 16 rows above the south edge. The strip
# under it holds the link port buffers and gives the link pins room to turn
# into the partition pins.

set partition_master rse_port
set partition_south_margin [expr {16 * 0.270}]
set partition_channel 10.08
set partition_east_margin 21.6

# Floorplan: SRAM field
# Each port group holds two rows of three mirrored pairs. The left SRAM of a
# pair is flipped (MY) so that both pin edges face the pin channel. The field
# stands against the notch with port 3's group at its east end, and leaves
# the strip west of port 0's group to standard cells.
# The pin channels are 8 um wide. At 4 um the wires of the SRAM-side
# registers crowded the field's south edge and the partition channel mouths
# below it, and global routing left over 600 tracks short.
# The strip between the partition row and the field is the only way for
# horizontal wires over the partitions, and carries the nets from groups 1
# and 2 to the north pins of u_port1 and u_port2, which lie up to 200 um east
# of their groups. The gap is asked at 11 um and rounded up to the SRAM grid,
# and the partition row rises by whole rows where that would pass the 12 um
# channel limit (on the partition outline of record 020 it came to 12.96 um).
# At 8 um (9.7 um as placed), and at 10.8 um with the field a grid step lower
# (record 020), global routing ended with hundreds of gcell edges short there.
# The nets between port 3's group and the pipeline region under the notch
# pass down the gap between the field and the notch. At 2 um its foot at the
# notch's south-west corner was the tightest place in global routing (129 to
# 142% of the tracks), so the field stands 8 um off the notch.

set sram_pin_channel 8.0
set sram_pair_gap 0.0
set sram_row_gap 2.0
set field_partition_gap 11.0
set channel_limit 12.0
set field_notch_gap 8.0
set sram_group_gap 8.64
set min_strip_height 60.0
set field_blockage [setting FIELD_BLOCKAGE soft]
set group_slots {
    {stage_set0_sram0 stage_set0_sram1 stage_set0_sram2 stage_set0_sram3 drain_set0_sram0 drain_set0_sram1}
    {stage_set1_sram0 stage_set1_sram1 stage_set1_sram2 stage_set1_sram3 drain_set1_sram0 drain_set1_sram1}
}

# Floorplan: port 3 pipeline region
# The region fills the free area under the notch, clear of u_port3's north
# pins and of the notch by one margin.

set pipeline_pattern {^u_pipe3_}
set pipeline_margin 2.16

# Floorplan: rows and taps

set tap_distance 25
set macro_row_halo_x 0.216
set macro_row_halo_y 0.270

# Floorplan: pins
# Signal pins stay on M5 on the north and south edges, two tracks apart,
# because the M7 supply straps run out to the die edge.

set pin_ver_layers {M5}
set pin_hor_layers {M4}
set pin_min_distance 2
set control_pin_span 16.0

# Power grid
# M1 and M2 rails follow the rows. M5 and M6 straps cover the standard cell
# area, M7 straps run over everything and carry the supply pins.

set rail_width 0.018
set supply_pin_layer M7
set m5_strap {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5}
set m7_strap {-width 0.544 -spacing 0.448 -pitch 21.6 -offset 4.0}
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0}
set m6_m7_cut_pitch {0.34 0.08}

# Placement
# Repair estimates wires by plain Steiner trees. The default model takes the
# SRAM field and the partitions as closed to wires of one direction and leads
# repair buffers round them through the partition channels, which crowded the
# channel mouths and added buffer chains of up to 1.5 ns.

set routing_layers M2-M7
set estimate_model [setting ESTIMATE_MODEL openroad]
set place_density 0.60
set place_seed 1

# Kit views of the slow and the fast corner
# The SRAM has one typical view, which serves both corners. The partition
# has a view of its own for each corner.
set corner_libs(ss) {}
set corner_libs(ff) {}
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {RVT LVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend corner_libs($corner) [file join $lib_dir asap7sc7p5t_$group]
        }
    }
    lappend corner_libs($corner) $sram_lib [file join $partition_views rse_port_$corner.lib]
}
set flow_sdc [file join $build_dir flow.sdc]

# Read the views of the kit, the SRAM and the partition
proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::sram_lef
    read_lef $::partition_lef
}

# Load a checkpoint at the slow corner
proc read_stage {stage} {
    read_views
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db [file join $::build_dir $stage.odb]
    read_sdc $::func_sdc
    source [file join $::platform_dir setRC.tcl]
    set_dont_use $::dont_use_cells
}

# Load a checkpoint for repair at both corners
# Setup is judged at the slow corner and hold at the fast one. The flow's SDC
# is the mode-func SDC with scan_en left free, so that the scan paths get
# their hold repair too. Behind a built tree the channel budgets count from
# the mean arrival at the registers, so the SDC is read with
# clock_tree_built set and the clocks propagated.
proc read_repair_stage {stage {tree_built 1}} {
    read_views
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db [file join $::build_dir $stage.odb]
    set ::clock_tree_built $tree_built
    read_sdc $::flow_sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source [file join $::platform_dir setRC.tcl]
    set_dont_use $::dont_use_cells
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db [file join $::build_dir $stage.odb]
    write_def [file join $::build_dir $stage.def]
}

# Scan
# The top's own flops form chains 32 and 33, both in the core domain.
set scan_chains {32 33}
set scan_port_buffer BUFx4_ASAP7_75t_R
set repeater_spacing 100.0
set scan_row_band 5.4

# Clock tree
# The tree is built on M4 to M7 from large LVT buffers, with the wire values
# of M5 for its estimate. The SRAM clock pins leave the tree builder's macro
# tree and hang on the nearest leaf of the register tree. Delay buffers in
# front of the partition clock pins bring the partitions' own trees to
# within the allowance of the top's registers.
set clock_layers M4-M7
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# The tree builder keeps back 70 to 95 ps of its skew limit for what legalizing and routing add.
# With 60 ps it found no balanced tree in some placements and built one of 25 levels, 960 ps at
# the top's registers (record 020), so the top's own tree takes 105 ps of the 120 ps allowed
# across levels. The clock report measures the skew that the layout reaches.
set clock_max_skew 105
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set partition_delay_buffer BUFx4f_ASAP7_75t_L
set partition_allowance 20
set setup_margin 5
set hold_margin 15

# Routing
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set partition_gds [setting PARTITION_GDS build/rse_port/final.gds]
set gds_files [list \
    [file join $platform_dir gds asap7sc7p5t_28_R_220121a.gds] \
    [file join $platform_dir gds asap7sc7p5t_28_L_220121a.gds] \
    $partition_gds]
set gds_empty_cells {^fakeram_256x128$}

# Detailed routing
set route_iterations 20
