# Netlist of a placed or routed level

set design  $::env(EQUIV_DESIGN)
set netlist $::env(EQUIV_NETLIST)

read_db $design
set block [ord::get_db_block]

# Take the scan outputs off
# The reference is written without them, because in the RTL they are tied
# to zero. Only the ports of this copy go; the database is not written back.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "equiv: $design has no scan outputs to take off"
}
puts "equiv: $removed scan output bits taken off"

# Write the cells and nets
write_verilog $netlist
puts "equiv: netlist written to $netlist"
