# Writes the Verilog netlist of a layout database: DATABASE and NETLIST in the environment.
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
