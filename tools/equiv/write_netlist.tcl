# laypnr: netlist of one layout stage, laypnr -exit write_netlist.tcl

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
