# rse_top scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Swap the top's flops for scan flops
# The kit's scan flops have the same QN output and no reset, so the swap
# keeps the function. Each new cell keeps the old name, location and
# placement group, which the equivalence and crossing checks and the port 3
# pipeline region rely on.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge size vt]} {
        if {[$master isSequential] && ![$master isBlock]} {
            lappend left "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDF$edge${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Stop on a register that has no scan twin
if {[llength $left]} {
    error "scan: [llength $left] sequential cells have no scan twin: [lrange $left 0 10]"
}

save_stage scan
