# Netlist of a laid-out level

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_DB) written to $::env(NETLIST_OUT)"
