# Netlist of a database

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist.tcl: $::env(CHECK_NETLIST)"
