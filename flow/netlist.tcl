# Netlist of a stage

source [file dirname [info script]]/load.tcl

# Write the cells and their nets, without supplies
write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE)"
