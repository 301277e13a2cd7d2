# Netlist of a database, for simulation
read_db $::env(IN)
write_verilog $::env(OUT)
