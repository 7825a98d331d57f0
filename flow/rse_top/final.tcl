# rse_top final layout: fillers, checks, netlist, parasitics and GDS

source [file join [file dirname [info script]] settings.tcl]

read_repair_stage patch
set_routing_layers -signal $routing_layers -clock $clock_layers

# Route again the nets that the wiring check faults
# The shift stage's hold buffers can leave dangling stubs by the notch, which
# the supply patch does not touch. A loop may stay through every round, and
# each route of it left dead ends on a neighbour (record 023), so rounds after
# the first take only the nets with opens or dead ends.
set block [ord::get_db_block]
for {set round 1} {$round <= 6} {incr round} {
    if {$round == 1} {
        set nets [route_faulty_nets]
    } else {
        set nets [route_broken_nets]
    }
    if {![llength $nets]} break
    puts "final: round $round, [llength $nets] nets routed again: [join $nets]"
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -or_seed $round -droute_end_iter $route_iterations
}

# Fillers and decaps in every gap of the rows, on the supply nets
# Rows take the implant of the cells beside each gap, so both flavours are
# listed.
set fillers {}
foreach vt {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Router checks on the finished layout
route_check [file join $build_dir final_drc.rpt]
puts "final: [route_wiring_faults] wiring faults"
source [file join [file dirname $::env(PNR_HOOKS)] pnr_loops.tcl]
set fault_kinds [route_wiring_fault_kinds]
puts "final: wiring faults by kind:[join [lmap {kind count} $fault_kinds { format { %s %d} $kind $count }] ,]"

# Instances named after a net
# The clock tree stage names each SRAM clock buffer after the net that it
# drives. A Verilog module cannot hold an instance and a net of one name, so
# sign-off could not read the netlist. The instances are renamed here, after
# routing, so that the layout itself stays as routed.
set final_block [ord::get_db_block]
set renamed 0
foreach inst [$final_block getInsts] {
    set name [$inst getName]
    if {[$final_block findNet $name] eq "NULL"} {
        continue
    }
    set new_name "${name}_buffer"
    if {[$final_block findInst $new_name] ne "NULL" || [$final_block findNet $new_name] ne "NULL"} {
        error "final: cannot rename $name, since $new_name is taken"
    }
    if {![$inst rename $new_name]} {
        error "final: renaming $name failed"
    }
    incr renamed
}
puts "final: $renamed instances renamed apart from their nets"

# Database and DEF first: extraction drops the router's patches
save_stage final
write_verilog [file join $build_dir final.v]

# Parasitics and timing
# The top's route still leaves shorts, which would stop a plain extraction.
source [file join [file dirname $::env(PNR_HOOKS)] pnr_final_hooks.tcl]
route_extract_with_faults [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
foreach corner {ss ff} {
    report_clock_latency -clock core_clk -include_internal_latency -corner $corner
}
report_clock_skew -clock core_clk -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns

# GDS of the top with the kit's cell layouts and the partition's own
# The SRAM is an abstract with no layout in the kit, so its cell stays empty.
if {![file exists $partition_gds]} {
    error "final: no partition GDS at $partition_gds"
}
route_write_gds [file join $platform_dir KLayout asap7.lyt] $gds_files [file join $build_dir final.gds] $gds_empty_cells
puts "final: GDS written"
