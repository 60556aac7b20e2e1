# Verilog netlist of a layout database, for the netlist checks
# usage: NETLIST_DB=DB NETLIST_OUT=FILE laypnr -exit tools/write_netlist.tcl

read_db $env(NETLIST_DB)
write_verilog $env(NETLIST_OUT)
