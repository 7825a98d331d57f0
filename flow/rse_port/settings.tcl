# rse_port flow settings

set design rse_port
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set constraints $::env(CONSTRAINTS_DIR)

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
set growth 1.24
set aspect 1.2
set core_margin 1.08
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
set sync_first_pattern {*.stage1\[*}
