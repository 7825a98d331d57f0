# rse_port flow settings

set design rse_port
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set constraints $::env(CONSTRAINTS_DIR)
source $::env(PNR_HOOKS)

# Kit views of the slow, typical and fast corners
set corner_libs(ss) {}
set corner_libs(tt) {}
set corner_libs(ff) {}
foreach corner {ss tt ff} {
    set tag [string toupper $corner]
    foreach vt {RVT LVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]

# Read the kit's views of one corner
proc read_libraries {corner} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib $::corner_libs($corner) {
        read_liberty $lib
    }
}

# Cells that repair may not insert
# These are the cells that synthesis bars: flops without a scan twin and the
# small xp cells, whose pins are hard to reach.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}

# Load the checkpoint of a stage
proc read_stage {stage} {
    read_libraries ss
    read_db [file join $::build $stage.odb]
    read_sdc [file join $::constraints $::design.func.sdc]
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db [file join $::build $stage.odb]
    write_def [file join $::build $stage.def]
}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.66
set growth 1.29
set aspect 1.2
set core_margin 1.08

# Hold the outline that the netlist of record 020 gave
# The top's floorplan and its SRAM grid are built around the partition's
# outline, so a few more cells would otherwise move every macro of the top.
# The core still ends under 66%.
set core_size {220.05 183.60}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_vertical M5
set south_pin_pitch 0.144
set north_pin_pitch 0.096

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}

# Placement
set place_density 0.70
set region_density 0.72
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
set scan_chains 8
set port_buffer BUFx4_ASAP7_75t_R

# Read the kit's views of the slow and the fast corner together
# Clock tree, timing repair and routing judge setup at the slow corner and
# hold at the fast one in one session.
set repair_corners {ss ff}
proc read_repair_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    define_corners {*}$::repair_corners
    foreach corner $::repair_corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Load a checkpoint for repair at both corners
# The flow's SDC is the mode-func SDC with scan_en left free, so that the
# scan paths between neighbouring flops get their hold repair as well.
# Behind a built tree the port budgets count from the mean arrival at the
# registers, so the SDC is read with clock_tree_built set and the clocks
# propagated.
proc read_repair_stage {stage {tree_built 1}} {
    read_repair_libraries
    read_db [file join $::build $stage.odb]
    set ::clock_tree_built $tree_built
    read_sdc [file join $::build flow.sdc]
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Clock tree
# The tree is built on M4 to M6, with the wire values of M5 for its
# estimate, from large LVT buffers.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 45
set hold_buffer BUFx2_ASAP7_75t_R
set hold_margin 10
set setup_margin 5

# Clock mux select inputs
# The ECO stage buffers a select inverter that lies farther than this from
# its mux (um); the core clock mux's lay 141.9 um away in record 008, the
# others 8 to 45 um.
set select_buffer_distance 60
set select_buffer_cell BUFx4_ASAP7_75t_R

# Fillers
# Rows take the implant of the cells beside each gap, so both flavours are
# listed.
set filler_cells {}
foreach vt {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set gds_files [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
