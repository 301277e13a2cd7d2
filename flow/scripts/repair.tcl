# Repair on the global placement

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
estimate_parasitics -placement

# Ports and long wires
# Sign-off wants a buffer at every port that switches. In the top, without
# one the slices' scan outputs drove the 1 mm to the west edge unrepaired.
# Removing repeaters from the spine's long wires gained estimated slack but
# left 382 pins over the slew limit, so the top keeps them.
buffer_ports -inputs -outputs
set timing_options {}
if {$::env(DESIGN) eq "llc_top"} {
  lappend timing_options -skip_buffer_removal
}

repair_design -verbose
repair_timing -setup -verbose {*}$timing_options

# New cells join the supply nets
global_connect

write_db $::env(OUT)
