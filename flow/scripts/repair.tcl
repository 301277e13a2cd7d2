# Repair on the global placement

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
estimate_parasitics -placement

repair_design -verbose
repair_timing -setup -verbose

# New cells join the supply nets
global_connect

write_db $::env(OUT)
